# ==========================================================================
# ir_bumps.tcl : static IR drop fed from the bump pads
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') with
# CORNERS=slow, so that cell power comes from the SS libraries alone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set out_dir  [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : $::env(REPORTS_DIR)}]
set limit    [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.5}]
file mkdir $out_dir

read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BOWHEAD_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Layer resistance
# --------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance. Sign-off takes M7's 0.401 ohm a
# square for both, which is above the extraction rules' figures, so the same
# value is used here.
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance 0.401
}

# --------------------------------------------------------------------------
# Supplies and loads
# --------------------------------------------------------------------------

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each track bank draws the specification's 3 mW. With IR_BANK_ADD_LIBERTY
# set, the bank's Liberty power at the default activity is added to it, as
# sign-off adds its budget to what the bank's Liberty states.
set bank_mw [expr {[info exists ::env(IR_BANK_MW)] ? $::env(IR_BANK_MW) : 3.0}]
set add_liberty [expr {[info exists ::env(IR_BANK_ADD_LIBERTY)] && $::env(IR_BANK_ADD_LIBERTY)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set watts [expr {$bank_mw * 1e-3}]
    if {$add_liberty} {
      set parts [sta::instance_power [get_cells $name] [sta::cmd_scene]]
      set watts [expr {$watts + [lindex $parts 3]}]
    }
    lappend banks $name
    set_pdnsim_inst_power -inst $name -power $watts -corner slow
  }
}
if {[llength $banks] == 0} {
  error "ir_bumps: no track bank in $odb_file"
}

report_power -corner slow

# --------------------------------------------------------------------------
# Bump pads
# --------------------------------------------------------------------------

# The strip lies under the chip's bump array, between two other blocks, so
# it is fed from the pads above it and not along its edges. Each rail has a
# bump every 50 um in rows and columns, on a 16 um pad that lands on the M9
# straps below it, and the VSS array is offset from the VDD array by half a
# pitch both ways. The array is centred on the strip: a VDD row 25 um either
# side of its centre line and the VSS row on it, with a VDD column at the
# strip's middle.
set bump_pitch 50.0
set pad_size   16.0
set bump_origin {
  VDD {6.6 6.32}
  VSS {31.6 31.32}
}
foreach net {VDD VSS} {
  if {[info exists ::env(IR_BUMP_$net)]} {
    dict set bump_origin $net $::env(IR_BUMP_$net)
  }
}

proc um {value} { return [expr {double($value) / $::dbu}] }

# Five points 3.6 um apart along each strap whose middle lies under a pad,
# each a square of the strap's width as sign-off takes them. Points that
# would stick out past the strap's end are left out.
proc feed_points {net} {
  set straps {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    error "ir_bumps: $net has no M9 strap"
  }

  lassign [dict get $::bump_origin $net] x0 y0
  set half [expr {$::pad_size / 2.0}]
  set width_um  [um [$::die dx]]
  set height_um [um [$::die dy]]
  set points {}
  for {set cx $x0} {$cx - $half < $width_um} {set cx [expr {$cx + $::bump_pitch}]} {
    for {set cy $y0} {$cy - $half < $height_um} {set cy [expr {$cy + $::bump_pitch}]} {
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap left low right high
        set x    [expr {($left + $right) / 2.0}]
        set side [expr {$right - $left}]
        if {abs($x - $cx) > $half} continue
        foreach offset {-7.2 -3.6 0.0 3.6 7.2} {
          set y [expr {$cy + $offset}]
          if {$y - $side / 2.0 < $low || $y + $side / 2.0 > $high} continue
          lappend points [list M9 $x $y $side "$cx $cy $x"]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "ir_bumps: no $net pad lands on a $net strap"
  }
  return $points
}

# The solver feeds a net over its block pins, so the strap pins are removed
# (the straps stay as wires) and one pin holds the feed points.
proc feed_net {net points} {
  set db_net [$::block findNet $net]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  set pin  [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer x y side
    set half [expr {$side / 2.0}]
    odb::dbBox_create $pin [$::tech findLayer $layer] \
      [expr {round(($x - $half) * $::dbu)}] [expr {round(($y - $half) * $::dbu)}] \
      [expr {round(($x + $half) * $::dbu)}] [expr {round(($y + $half) * $::dbu)}]
  }
  $pin setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------

set failures 0
set sources [open $out_dir/power_sources.toml w]

foreach net {VDD VSS} {
  set points [feed_points $net]
  feed_net $net $points

  # One line for each strap under a pad
  puts $sources "sources.$net = \["
  set pad ""
  set line ""
  foreach point $points {
    if {[lindex $point 4] ne $pad && $line ne ""} {
      puts $sources "  [string trimright $line]"
      set line ""
    }
    set pad [lindex $point 4]
    append line [format {["M9", %.3f, %.3f], } [lindex $point 1] [lindex $point 2]]
  }
  puts $sources "  [string trimright $line]"
  puts $sources "\]"

  set voltage_file $out_dir/$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner slow -voltage_file $voltage_file

  set level [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set worst_at ""
  set bank_worst 0.0
  set rows 0
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      error "ir_bumps: unread line in $voltage_file: $line"
    }
    incr rows
    set drop [expr {abs($voltage - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
    if {[lsearch -exact $banks [string trim $instance]] >= 0 && $drop > $bank_worst} {
      set bank_worst $drop
    }
  }
  close $stream
  if {$rows == 0} {
    error "ir_bumps: analyze_power_grid gave no voltages for $net"
  }

  set percent [expr {100.0 * $worst / $supply}]
  puts [format "IR %s: %d feed points, worst %.2f%% (%.1f mV) at %s, banks %.1f mV" \
    $net [llength $points] $percent [expr {1e3 * $worst}] $worst_at [expr {1e3 * $bank_worst}]]
  if {$percent > $limit} {
    puts [format "IR %s: %.2f%% is above %.2f%%" $net $percent $limit]
    incr failures
  }
}
close $sources

if {$failures > 0} {
  error "ir_bumps: $failures rails above $limit%"
}
