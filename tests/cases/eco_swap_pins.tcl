# Case for flow/eco_changes.tcl on a routed database (ECO_CASE_DB). The A and B nets of
# one two-input NAND swapped, which changes no cell, must show as two changed nets and no
# changed cell; one net's wire destroyed must show as the one unwired net. A cell
# swapped for its twin of another threshold voltage must show as the one swap, which the
# rounds leave unrouted, and a cell sized to another drive strength must not. Prints one
# line per finding and exits 1 on any other outcome.
source flow/setup.tcl
source flow/eco_changes.tcl
read_db $::env(ECO_CASE_DB)
set block [ord::get_db_block]

set cells [eco_cells $block]
set nets [eco_nets $block]
if {[llength [eco_unwired_nets $block]] != 0} {
  puts "eco changes case: FAIL the database has unwired nets before the case"
  exit 1
}

set nand ""
foreach inst [$block getInsts] {
  if {![string match NAND2x1_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set a [[$inst findITerm A] getNet]
  set b [[$inst findITerm B] getNet]
  if {$a ne "NULL" && $b ne "NULL" && $a ne $b} {
    set nand $inst
    break
  }
}
[$nand findITerm A] disconnect
[$nand findITerm B] disconnect
[$nand findITerm A] connect $b
[$nand findITerm B] connect $a

# With ECO_CASE_CELLS_ONLY set, the nets are judged by their cells alone, as the rounds
# did before: the case must then fail.
set changed_cells [eco_changed_cells $block $cells]
if {[info exists ::env(ECO_CASE_CELLS_ONLY)]} {
  set changed_nets {}
} else {
  set changed_nets [lsort [lmap net [eco_changed_nets $block $nets] { $net getName }]]
}
set expected [lsort [list [$a getName] [$b getName]]]
puts "eco changes case: swapped A and B of [$nand getName]: [llength $changed_cells] cells changed, nets changed: $changed_nets"

odb::dbWire_destroy [$a getWire]
set unwired [lmap net [eco_unwired_nets $block] { $net getName }]
puts "eco changes case: wire of [$a getName] destroyed: unwired nets: $unwired"

# With ECO_CASE_SIZE_AS_SWAP set, the sized cell is expected among the swaps as well: the
# case must then fail.
set vt_cell ""
set size_cell ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || $inst eq $nand} continue
  set master [[$inst getMaster] getName]
  if {$vt_cell eq "" && [regexp {^(INVx1_ASAP7_75t)_(R|L)$} $master -> family]} {
    set vt_cell $inst
    $inst swapMaster [[ord::get_db] findMaster ${family}_SL]
  } elseif {$size_cell eq "" && [regexp {^INVx1_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    set size_cell $inst
    set old_width [[$inst getMaster] getWidth]
    $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt]
  }
}
set swaps [lsort [lmap inst [eco_vt_swaps $block $cells] { $inst getName }]]
set expected_swaps [list [$vt_cell getName]]
if {[info exists ::env(ECO_CASE_SIZE_AS_SWAP)]} {
  set expected_swaps [lsort [list [$vt_cell getName] [$size_cell getName]]]
}
set footprints_differ [expr {$old_width != [[$size_cell getMaster] getWidth]}]
puts "eco changes case: [$vt_cell getName] to [[$vt_cell getMaster] getName], [$size_cell getName] to\
  [[$size_cell getMaster] getName] (width changed: $footprints_differ): swaps: $swaps"

if {[llength $changed_cells] == 0 && $changed_nets eq $expected && $unwired eq [list [$a getName]]
    && $swaps eq $expected_swaps && $footprints_differ} {
  puts "eco changes case: PASS"
  exit 0
}
puts "eco changes case: FAIL"
exit 1
