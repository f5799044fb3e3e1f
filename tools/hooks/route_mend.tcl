# Mend the router markers that extraction in the repair rounds left behind,
# with the router's own command; sourced by the layout's final stage.
set markers [finish_route]
