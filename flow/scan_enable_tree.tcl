# ==========================================================================
# scan_enable_tree.tcl : two-level buffer tree for scan_en
# ==========================================================================

# scan_en reaches every scan flop and clock gate. Left to repair_design, a
# net of 9,000 pins along the strip becomes one chain of buffers about 1.7 ns
# long, so the leaves are grouped here by place and each group gets its own
# buffer. Repair then sizes the buffers and mends the few long top wires.
if {![all_pins_placed]} {
  puts "scan_enable_tree: pins not placed yet, tree left for the next global placement"
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set port_net [[$block findBTerm scan_en] getNet]

# The tree hangs on the port buffer's output where there is one
set root_net $port_net
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

# A second run takes the previous tree apart first
foreach inst [$block getInsts] {
  if {![string match scan_enable_buffer_* [$inst getName]]} continue
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# --------------------------------------------------------------------------
# Leaf groups
# --------------------------------------------------------------------------

# Columns 5 um wide, split into north and south halves of the core
set core        [$block getCoreArea]
set core_x0     [$core xMin]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set column      [expr {5.0 * $dbu}]

set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[string match scan_enable_buffer_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {int(($x - $core_x0) / $column)}] [expr {$y >= $core_middle}]]
  dict lappend sinks $key $iterm
}

proc tree_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  return $net
}

set leaf_master BUFx12f_ASAP7_75t_L
set leaves {}
dict for {key iterms} $sinks {
  lassign $key column_index north
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  lappend leaves [list $column_index $x $y $iterms]
}

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# Every four columns, north and south together, share one branch buffer
# driven from the root
set branch_master BUFx16f_ASAP7_75t_L
set branches {}
foreach leaf $leaves {
  lassign $leaf column_index x y iterms
  dict lappend branches [expr {$column_index / 4}] $leaf
}

set leaf_count 0
dict for {branch members} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach leaf $members {
    set sum_x [expr {$sum_x + [lindex $leaf 1]}]
    set sum_y [expr {$sum_y + [lindex $leaf 2]}]
  }
  set branch_net [tree_buffer scan_enable_buffer_branch_$branch $branch_master \
    [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $root_net]

  foreach leaf $members {
    lassign $leaf column_index x y iterms
    set leaf_net [tree_buffer scan_enable_buffer_leaf_$leaf_count $leaf_master $x $y $branch_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf_count
  }
}

global_connect

puts "scan_enable_tree: [dict size $branches] branch and $leaf_count leaf buffers for\
  [tcl::mathop::+ {*}[lmap leaf $leaves {llength [lindex $leaf 3]}]] scan enable pins"
