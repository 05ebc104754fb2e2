# ---------------------------------------------------------------------------
# top_db.tcl    Top database of the ECO revision
# ---------------------------------------------------------------------------

# The base top's final layout, read from its DEF with the ECO ordering
# partition's abstract in place of the base's, so that the revision's top
# is made with the views that it is judged with. No cell, pin or wire of the
# top changes; the abstracts differ only in the extent of the obstructions.
source $::env(FLOW_DIR)/common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [kit_sram_lefs]] { read_lef $lef }
foreach lef $::env(PARTITION_LEFS) { read_lef $lef }
read_def $::env(BASE_DEF)

set block [ord::get_db_block]
if {[$block getName] ne "ot_top"} { utl::error FLW 340 "top db: read [$block getName], not ot_top" }
set order [$block findInst u_order]
if {$order eq "NULL"} { utl::error FLW 341 "top db: no instance u_order" }
utl::info FLW 342 "top db: u_order is [[$order getMaster] getName] from [[[$order getMaster] getLib] getName], [llength [$block getInsts]] cells"
write_db $::env(OUT)
