// JTAG test access port
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       rst_n,
  output logic       bist_req,
  input  logic       bist_ack,
  input  logic [9:0] bist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    IDLE       = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET      = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;

  logic        link_clear_n;
  logic [1:0]  link_sync;
  logic        link_rst_n;
  logic        ack_sync;
  logic [9:0]  status_sync;

  // Step the controller
  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET : IDLE;
      IDLE:       state_next = tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR : IDLE;
      default:    state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // Capture and shift the instruction
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        default: ;
      endcase
    end
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 does
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Data registers share one shift register, shifted at the selected length
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= tess_pkg::JTAG_IDCODE;
        IR_BIST_STATUS: dr_shift <= {22'd0, status_sync};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift[9:0] <= {tdi, dr_shift[9:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Clear the request side on either reset, release it on tck.
  // A core reset with tck stopped must not leave an old request standing.
  assign link_clear_n = trst_n & rst_n;

  always_ff @(posedge tck or negedge link_clear_n) begin
    if (!link_clear_n) begin
      link_sync <= 2'b00;
    end else begin
      link_sync <= {link_sync[0], 1'b1};
    end
  end

  assign link_rst_n = link_sync[1];

  sync_2ff_clear #(.W(1)) u_ack_sync (
    .clk     (tck),
    .clear_n (link_rst_n),
    .d       (bist_ack),
    .q       (ack_sync)
  );

  sync_2ff_clear #(.W(10)) u_status_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .d       (bist_status),
    .q       (status_sync)
  );

  // Raise the request on the falling edge in Update-DR, so that it stands when tck stops
  // there, and drop it once acknowledged
  always_ff @(negedge tck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      bist_req <= 1'b0;
    end else if (ack_sync) begin
      bist_req <= 1'b0;
    end else if ((state == UPDATE_DR) & (ir == IR_BIST_START) & dr_shift[0]) begin
      bist_req <= 1'b1;
    end
  end

endmodule
