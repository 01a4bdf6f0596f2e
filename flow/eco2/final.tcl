# The spliced DEF holds every cell, fill and special net of release 1.1 and all wiring: the
# database is read back from it whole.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_INPUT)
write_db $::env(ECO_OUTPUT)
