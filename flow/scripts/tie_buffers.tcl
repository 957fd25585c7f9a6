# Buffers of constants

# Let each load of a constant take its own tie cell
# Synthesis leaves a buffer between a tie cell and each constant output of a
# module: in run 18t one BUFx2 of the AXI4-Lite slave drove seed_data[63],
# a constant, across the die to all four engines' pins at 0.45 ns of slew
# at SS, and the repair left it, as it leaves every constant net. These
# buffers are removed here, before the flow's tie repair gives each load a
# tie cell of its own.
set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { $input eq "NULL" || $output eq "NULL" } {
    continue
  }
  set tied 0
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tied 1
    }
  }
  if { !$tied } {
    continue
  }
  lappend removed $inst
}
set names [lmap inst $removed { $inst getName }]
set cells [get_cells $names]
if { [llength $cells] != [llength $names] } {
  error "floorplan: [llength $names] buffers of constants, [llength $cells] found by name"
}
# remove_buffers without a cell removes every buffer of the design
if { [llength $cells] } {
  remove_buffers {*}$cells
}
puts "floorplan: [llength $names] buffers of constants removed"
