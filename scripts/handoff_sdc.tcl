# Hand-off SDC of one level and mode, from its final layout at one corner

source scripts/handoff_load.tcl

set design [setting HANDOFF_DESIGN]
set mode [setting HANDOFF_MODE]
set layout [setting HANDOFF_LAYOUT]
set parasitics [setting HANDOFF_SPEF]
set signoff_sdc [setting HANDOFF_SIGNOFF_SDC]
set out [setting HANDOFF_OUT]
set work [setting HANDOFF_WORK]
set run [setting HANDOFF_RUN "no run record"]
if {$mode ni {func shift}} {
  error "handoff_sdc: unknown mode $mode"
}
if {![file isfile $signoff_sdc]} {
  error "handoff_sdc: missing input $signoff_sdc"
}
file mkdir $work [file dirname $out]
file delete -force $out

# Layout at the slow corner or at HANDOFF_CORNER
set corner [setting HANDOFF_CORNER slow]
handoff_load $design $layout $parasitics $corner \
  [setting HANDOFF_BLOCK_LEF ""] [setting HANDOFF_BLOCK_LIB ""]

# Sign-off constraints of the mode, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $signoff_sdc

set raw $work/${design}_${mode}.raw.sdc
write_sdc -digits 3 $raw

# Commands of the written file, continuation lines joined, comments left out
proc sdc_commands {file} {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  return $commands
}

# Early and late arrival of the rising clock edge at a reference pin
proc reference_arrival {name clock} {
  set pin [get_pins $name]
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clocks ne [list $clock]} {
    error "handoff_sdc: reference pin $name is clocked by {$clocks}, not by $clock alone"
  }
  set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  foreach value $arrivals {
    if {![string is double -strict $value]} {
      error "handoff_sdc: no arrival of $clock at $name"
    }
  }
  return $arrivals
}

# Sort the written commands into sections
set sections {clocks {} mode {} exceptions {} derates {} environment {} rules {}}
set kinds {
  current_design skip
  create_clock clocks create_generated_clock clocks set_clock_uncertainty clocks
  set_clock_latency clocks set_propagated_clock clocks set_clock_transition clocks
  set_clock_groups exceptions set_false_path exceptions set_max_delay exceptions
  set_min_delay exceptions set_multicycle_path exceptions set_disable_timing exceptions
  set_case_analysis mode set_logic_zero mode set_logic_one mode
  set_timing_derate derates
  set_driving_cell environment set_load environment set_input_transition environment
  set_max_transition rules set_max_capacitance rules set_max_fanout rules
  set_input_delay budgets set_output_delay budgets
}
set delays {}
foreach command [sdc_commands $raw] {
  set name [lindex [split $command " "] 0]
  if {![dict exists $kinds $name]} {
    error "handoff_sdc: write_sdc wrote $name, which the hand-off does not place: $command"
  }
  set kind [dict get $kinds $name]
  if {$kind eq "skip"} {
    continue
  }
  if {$kind eq "budgets"} {
    lappend delays $command
    continue
  }

  # A clock named bare becomes a clock object
  if {$name eq "set_clock_uncertainty" && [regexp {^(.* )([^ \[\]{}]+)$} $command -> head clock]} {
    set command "$head\[get_clocks {$clock}\]"
  }

  # A global derate without a type derates cell and net delays. A library
  # cell is named in any library, as the sign-off SDC names it.
  if {$name eq "set_timing_derate" && ![regexp -- {-cell_delay|-net_delay|-cell_check} $command]} {
    set command [regsub {^set_timing_derate } $command "set_timing_derate -cell_delay -net_delay "]
  }
  set command [regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $command {[get_lib_cells {*/\1}]}]
  dict lappend sections $kind $command
}

# Port budgets
# Each delay with a reference pin becomes a delay from the ideal clock edge
# with the reference's arrival in it, as the sign-off's timer reads it: the
# late arrival for -max and the early one for -min, added to an input's delay
# and taken from an output's. The router reads an output's reference the
# other way round (early for -max, with the pessimism between the two clock
# paths credited) and picks another register as the reference, so this file
# is made in the sign-off's timer.
set references {}
set budgets {}
set timed {}
foreach command $delays {
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*) \[get_ports \{([^\}]+)\}\]$} $command -> direction value options port]} {
    error "handoff_sdc: can't read $command"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
    error "handoff_sdc: delay without a clock: $command"
  }
  if {[regexp -- {-clock_fall|-source_latency_included|-network_latency_included} $options]} {
    error "handoff_sdc: the hand-off takes only rising-edge delays without latency: $command"
  }
  set edges {}
  foreach edge {-rise -fall} {
    if {$edge in [split $options " "]} {
      lappend edges $edge
    }
  }
  set sides {}
  foreach side {max min} {
    if {"-$side" in [split $options " "]} {
      lappend sides $side
    }
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  set reference ""
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
  foreach side $sides {
    set delay $value
    set note [format "budget %.3f" $value]
    if {$reference ne ""} {
      if {![dict exists $references $clock]} {
        dict set references $clock [list $reference {*}[reference_arrival $reference $clock]]
      }
      lassign [dict get $references $clock] known early late
      if {$known ne $reference} {
        error "handoff_sdc: $clock has two reference pins, $known and $reference"
      }
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set note [format "budget %.3f, arrival %.3f" $value $arrival]
    }
    # A port with delays from two clocks would need -add_delay
    if {[dict exists $timed $direction,$side,$edges,$port]} {
      error "handoff_sdc: $port has a second $direction -$side delay, from $clock"
    }
    dict set timed $direction,$side,$edges,$port $clock
    set key [list $direction $clock $side $edges]
    dict lappend budgets $key $port
    dict set values $key $port [format %.3f $delay]
    dict set notes $key $port $note
  }
}

# Command text
# Long port lists go on continuation lines.
proc port_command {head ports} {
  set lines {}
  set line "$head \[get_ports \{"
  set first 1
  foreach port $ports {
    if {!$first && [string length "$line $port"] > 100} {
      lappend lines "$line \\"
      set line "  "
      set first 1
    }
    append line [expr {$first ? "" : " "}] $port
    set first 0
  }
  lappend lines "$line\}\]"
  return [join $lines \n]
}

# Commands of one environment line kind, with equal options taken together
proc grouped {commands} {
  set groups {}
  set plain {}
  foreach command $commands {
    if {[regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
      dict lappend groups $head $port
    } else {
      lappend plain $command
    }
  }
  set result $plain
  dict for {head ports} $groups {
    lappend result [port_command $head [lsort -dictionary $ports]]
  }
  return $result
}

# File
set stamp [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set handle [open $out w]
puts $handle "# Generated by scripts/handoff_sdc.tcl from the final layout of $design ($layout, $parasitics), mode $mode; do not edit"
puts $handle "# Sign-off constraints $signoff_sdc with SIGNOFF_MODE=$mode, resolved at the $corner corner"
puts $handle "# Run: $run, $stamp"
puts $handle "# Times in ps, capacitances in fF"
puts $handle ""
puts $handle "current_design $design"
puts $handle "set_units -time ps -capacitance fF"

set titles {
  clocks Clocks mode Mode exceptions Exceptions derates Derates
  environment "Drivers and loads" rules "Design rules"
}
dict for {kind title} $titles {
  set commands [dict get $sections $kind]
  if {![llength $commands]} {
    continue
  }
  puts $handle "\n# $title"
  if {$kind eq "environment"} {
    set commands [grouped $commands]
  }
  foreach command $commands {
    puts $handle $command
  }
}

puts $handle "\n# Port budgets"
puts $handle "# Sign-off counts every budget from the clock's arrival at the register"
puts $handle "# nearest the mean of the level's registers. Here that arrival is written"
puts $handle "# into the delays: the late arrival for -max and the early one for -min,"
puts $handle "# added to input delays and taken from output delays. The arrivals hold at"
puts $handle "# the $corner corner only. Reference registers:"
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $handle [format "#   %s: %s, early %.3f, late %.3f" $clock $pin $early $late]
}
set order {}
foreach command [dict get $sections clocks] {
  if {[regexp {^create_clock -name (\S+)} $command -> clock]} {
    foreach direction {input output} {
      foreach side {max min} {
        foreach key [lsort [dict keys $budgets]] {
          if {[lrange $key 0 2] eq [list $direction $clock $side]} {
            lappend order $key
          }
        }
      }
    }
  }
}
if {[llength $order] != [dict size $budgets]} {
  error "handoff_sdc: port delays on a clock that create_clock does not make"
}
foreach key $order {
  lassign $key direction clock side edges
  set by_value {}
  foreach port [dict get $budgets $key] {
    set value [dict get $values $key $port]
    dict lappend by_value [list $value [dict get $notes $key $port]] $port
  }
  puts $handle "\n# $clock, $direction -$side"
  foreach entry [lsort -real -index 0 [dict keys $by_value]] {
    lassign $entry value note
    puts $handle "# $note"
    set head [join [list set_${direction}_delay $value -clock "\[get_clocks {$clock}\]" {*}$edges -$side]]
    puts $handle [port_command $head [lsort -dictionary [dict get $by_value $entry]]]
  }
}
close $handle
puts "handoff_sdc: wrote $out"
