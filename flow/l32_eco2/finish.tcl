# PATCHED LAYOUT
# The spliced DEF becomes the database from which the stock flow's final report and GDS steps go on.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(ECO_OUTPUT)
