# Bad case for scripts/check_spares.tcl: the database of BAD_IN with the
# clock pin of spare flop spare_c00_flop_0 left open, written to BAD_OUT
read_db $::env(BAD_IN)
set inst [[ord::get_db_block] findInst spare_c00_flop_0]
if {$inst eq "NULL"} {
  error "spare_clock_open: no spare_c00_flop_0"
}
[$inst findITerm CLK] disconnect
write_db $::env(BAD_OUT)
