// Memory BIST controller
module mbist_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         trst_n,
  input  logic         bist_req,
  output logic         bist_ack,
  output logic [9:0]   bist_status,
  input  logic         core_idle,
  output logic         bist_hold,
  output logic         bist_sel,
  output logic         bist_ce,
  output logic         bist_ce_index,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [255:0] bist_wd,
  input  logic [127:0] rd_store_lo,
  input  logic [127:0] rd_store_hi,
  input  logic [255:0] rd_reuse,
  input  logic [511:0] rd_index
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state;
  logic        req_sync;
  logic        tap_reset_sync;
  logic        idle_seen;
  logic [2:0]  wait_count;

  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        phase;

  logic        is_read;
  logic        value;
  logic        descending;
  logic        single_op;
  logic        step;
  logic        last_address;
  logic [1:0]  pattern;
  logic [1:0]  write_pattern;
  logic [1:0]  expect_pattern;
  logic        check;
  logic        check_index;
  logic [7:0]  miss;
  logic [7:0]  fail;
  logic        done;
  logic        running;
  logic [7:0]  mismatch;

  // Synchronize the request and the TAP reset
  sync_2ff #(.W(2)) u_sync (
    .clk (clk),
    .rst (rst),
    .d   ({bist_req, ~trst_n}),
    .q   ({req_sync, tap_reset_sync})
  );

  // Decode the current operation
  assign is_read = (element != 3'd0) & ~phase;
  assign value = is_read ? ~element[0] : element[0];
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign step = single_op | phase;
  assign last_address = descending ? (address == 8'd0) : (address == 8'hFF);

  // Solid background, or checkerboard alternating by address
  assign pattern = background ? {value ^ address[0], ~(value ^ address[0])} : {2{value}};

  // Control and sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_ack <= 1'b0;
      bist_hold <= 1'b0;
      bist_sel <= 1'b0;
      idle_seen <= 1'b0;
      wait_count <= '0;
      background <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
    end else begin
      bist_ack <= req_sync;
      idle_seen <= core_idle;

      case (state)
        IDLE: begin
          // Accept a new request, a request during a run is acknowledged and dropped
          if (req_sync & ~bist_ack & ~tap_reset_sync) begin
            state <= SETTLE;
            bist_hold <= 1'b1;
            wait_count <= '0;
            done <= 1'b0;
            running <= 1'b1;
          end
        end

        SETTLE: begin
          // Let the input port close before trusting the idle flags
          if (tap_reset_sync) begin
            state <= IDLE;
            bist_hold <= 1'b0;
            running <= 1'b0;
          end else if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
          end else if (idle_seen) begin
            state <= RUN;
            bist_sel <= 1'b1;
            background <= 1'b0;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end

        RUN: begin
          if (step) begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
            end else if (!background) begin
              background <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              wait_count <= '0;
            end
          end else begin
            phase <= 1'b1;
          end
        end

        DRAIN: begin
          // Wait for the last compare, then report
          if (wait_count != 3'd7) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            state <= IDLE;
            bist_sel <= 1'b0;
            bist_hold <= 1'b0;
            done <= 1'b1;
            running <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Register the macro commands
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_ce_index <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      expect_pattern <= '0;
      check <= 1'b0;
      check_index <= 1'b0;
    end else begin
      bist_ce <= state == RUN;
      bist_ce_index <= (state == RUN) & (address[7:6] == 2'b00);
      bist_we <= ~is_read;
      bist_addr <= address;
      check <= bist_ce & ~bist_we;
      check_index <= bist_ce_index & ~bist_we;
      expect_pattern <= write_pattern;
    end
  end

  // Drive every data pin from one two-bit pattern register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pattern <= '0;
    end else begin
      write_pattern <= pattern;
    end
  end

  assign bist_wd = {128{write_pattern}};

  // Compare the read data in the cycle after the read
  always_comb begin
    mismatch[0] = |(rd_store_lo ^ {64{expect_pattern}});
    mismatch[1] = |(rd_store_hi ^ {64{expect_pattern}});
    mismatch[2] = |(rd_reuse[63:0] ^ {32{expect_pattern}});
    mismatch[3] = |(rd_reuse[127:64] ^ {32{expect_pattern}});
    mismatch[4] = |(rd_reuse[191:128] ^ {32{expect_pattern}});
    mismatch[5] = |(rd_reuse[255:192] ^ {32{expect_pattern}});
    mismatch[6] = |(rd_index[255:0] ^ {128{expect_pattern}});
    mismatch[7] = |(rd_index[511:256] ^ {128{expect_pattern}});
  end

  // Keep sticky fail bits, cleared when a new run is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      miss <= '0;
      fail <= '0;
    end else begin
      miss <= mismatch & {{2{check_index}}, {6{check}}};
      if ((state == IDLE) & req_sync & ~bist_ack & ~tap_reset_sync) begin
        fail <= '0;
      end else begin
        fail <= fail | miss;
      end
    end
  end

  assign bist_status = {fail, running, done};

endmodule
