read_db $::env(ECO_INPUT)

# FILL
# The platform's fill and decap cells go back into every free site.

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
