# Bad case for scripts/check_spares.tcl: the database of BAD_IN with one
# input of a spare gate taken off its tie, written to BAD_OUT
read_db $::env(BAD_IN)
set inst [[ord::get_db_block] findInst spare_c00_nand2_0]
if {$inst eq "NULL"} {
  error "spare_untied: no spare_c00_nand2_0"
}
set net [[$inst findITerm A] getNet]
$net setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
write_db $::env(BAD_OUT)
