# ==========================================================================
# write_views_sdc.tcl : hand-off SDC of one mode
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') with every
# corner in CORNERS, so that one reference register serves them all.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode        $::env(VIEWS_MODE)
set mode_file   [file join [file dirname $::env(BOWHEAD_SDC)] $mode.sdc]
set views_dir   $::env(VIEWS_DIR)
set odb_file    $::env(RESULTS_DIR)/6_final.odb
set spef_file   $::env(RESULTS_DIR)/6_final.spef
set corner_tags {slow SS typical TT fast FF}

foreach file [list $mode_file $odb_file $spef_file] {
  if {![file isfile $file]} { error "write_views_sdc: no $file" }
}

# --------------------------------------------------------------------------
# Database and parasitics
# --------------------------------------------------------------------------

read_db $odb_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# --------------------------------------------------------------------------
# Reference registers
# --------------------------------------------------------------------------

# The flow's switch would leave scan_en free in the mode file
unset -nocomplain ::env(BOWHEAD_SCAN_EN_FREE)
set ::clock_tree_built 1
source $mode_file

# Each budget counts from the register whose clock arrival lies nearest the
# mean at every corner. Sign-off picks one for each corner, so the offset of
# the common choice from each corner's mean is printed beside it.
set references {}
set offsets {}
foreach clock {clk axi_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} { error "write_views_sdc: $clock has no built tree in this database" }
  set pin  [lindex $words 3]
  set name [get_full_name $pin]
  dict set references $clock $name

  set worst 0.0
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival $clock $corner]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [sta::time_sta_ui [dict get $times $clock $corner]]
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    puts [format "write_views_sdc: %-7s %s mean %6.1f ps, reference %6.1f ps, offset %+5.1f ps, %s" \
      $clock [dict get $corner_tags $corner] $mean $arrival $offset $name]
  }
  dict set offsets $clock [format %.1f $worst]
}

# --------------------------------------------------------------------------
# Hand-off text
# --------------------------------------------------------------------------

# The mode file and the files it sources, as one text
proc inline_file {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel]] \n]
  close $channel

  set text {}
  foreach line $lines {
    if {[regexp {^source \$constraints_dir/(\S+)$} $line -> name]} {
      lappend text {*}[inline_file [file join [file dirname $file] $name]] {}
    } else {
      lappend text $line
    }
  }
  return $text
}

set handoff {}
set comment {}
set skip_body 0
foreach line [inline_file $mode_file] {
  if {[regexp {^#( |$)} $line] && ![regexp {^# [=-]+$} $line]} {
    lappend comment $line
    continue
  }

  # The flow's own switches keep only what sign-off reads, and their
  # comment keeps its first sentence
  if {[regexp {^if \{!\[info exists ::env\(\w+\)\]\} \{$} $line]} {
    set sentence [lindex [split [string map {"\n# " " "} [join $comment \n]] .] 0]
    set comment [list $sentence]
    set skip_body 1
    continue
  }
  if {$skip_body && $line eq "\}"} {
    set skip_body 0
    continue
  }
  if {$skip_body} { set line [string range $line 2 end] }

  switch -regexp -matchvar match -- $line {
    {^source /opt/signoff/sdc\.tcl$} -
    {^set constraints_dir } -
    {^set clock_ports } {
      set line {}
    }
    {^set_driving_cell } {
      if {![info exists drivers_noted]} {
        set drivers_noted 1
        set comment [list "# No input has a driving cell, so that the top level's own drivers" \
                          "# apply. The Liberty views are written from this file."]
        set line {}
      } else {
        continue
      }
    }
    {^set (\w+) \[at_mean_arrival (\w+)\]$} {
      lassign $match - variable clock
      lappend comment "# The reference is the clock pin of the register nearest the mean arrival" \
                      "# of $clock at SS, TT and FF, [dict get $offsets $clock] ps from it at worst on the routed database."
      set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    }
  }
  regsub {^# Drivers and loads$} [join $comment \n] {# Loads} block
  if {$block ne ""} { lappend handoff {*}[split $block \n] }
  set comment {}
  lappend handoff $line
}
lappend handoff {*}$comment

# Blank lines that the dropped lines left are merged
set text [regsub -all {\n{3,}} [join $handoff \n] \n\n]
set text [regsub {\n+$} $text {}]

foreach flow_only {::env at_mean_arrival /opt/signoff set_driving_cell set_max_fanout clock_tree_built info\ script} {
  if {[string first $flow_only $text] >= 0} {
    error "write_views_sdc: '$flow_only' is left in the $mode text, the generator needs a rule for it"
  }
}
if {![info complete $text]} { error "write_views_sdc: the $mode text is no complete Tcl" }

# The mode file's banner, marked as the top level's copy
set banner {^(# =+\n# \S+ : [^\n]*)(\n# =+\n\n)}
set note "# Written by scripts/write_views_sdc.tcl from constraints/$mode.sdc and the\n# routed database (make views). Edit those, not this file.\n\n"
if {![regsub $banner $text "\\1, top-level copy\\2$note" text]} {
  error "write_views_sdc: constraints/$mode.sdc has no banner"
}

set output $views_dir/sdc/$mode.sdc
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel $text
close $channel
puts "write_views_sdc: wrote $output"
