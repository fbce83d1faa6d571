# Endpoints covered by each timing exception of one mode

# Read the layout and the slow corner
set database $::env(EXCEPTION_DB)
if {[string match *.odb $database]} {
  read_db $database
} else {
  foreach lef $::env(EXCEPTION_LEFS) {
    read_lef $lef
  }
  read_def $database
}
foreach lib $::env(EXCEPTION_LIBS) {
  read_liberty $lib
}

# Kind of an object from its handle (Port, Pin, Instance, Clock)
proc kind_of {object} {
  regexp {_p_(\w+)$} $object -> kind
  return $kind
}

# Instance of a pin, or the port itself
proc owner {object} {
  if {[kind_of $object] eq "Port"} {
    return [get_full_name $object]
  }
  return [get_full_name [get_cells -of_objects $object]]
}

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# Record each exception and port delay as the constraints set it, with its line
# Execution traces are used rather than wrappers, because the constraints'
# own helper renames and wraps set_input_delay in some shells.
set ::exceptions {}
set ::port_clock [dict create]
proc record_command {text operation} {
  set command [lindex $text 0]
  set args [lrange $text 1 end]
  if {$command in {set_input_delay set_output_delay}} {
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      set clock [get_full_name [get_clocks [lindex $args [expr {$at + 1}]]]]
      foreach port [names [lindex $args end]] {
        dict set ::port_clock $command $port $clock
      }
    }
    return
  }
  set file ""
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  set parsed {}
  for {set k 0} {$k < [llength $args]} {incr k} {
    set word [lindex $args $k]
    if {$word in {-from -to -through}} {
      incr k
      lappend parsed $word [lindex $args $k]
    } elseif {[string match -* $word]} {
      lappend parsed $word
    } else {
      lappend parsed value $word
    }
  }
  lappend ::exceptions [list $command $file $line $parsed]
}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_input_delay set_output_delay} {
  trace add execution $command enter record_command
}
set ::clock_tree_built 1
read_sdc $::env(EXCEPTION_SDC)
set_propagated_clock [all_clocks]
puts "EXCEPTION mode $::env(EXCEPTION_MODE): [llength $::exceptions] exceptions"

# Sort the timing endpoints by the clock that captures them
set register_data {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins {}
  foreach cell [all_registers -clock $clock] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {CLK clk}} {
        lappend pins $pin
      }
    }
  }
  dict set register_data $name $pins
}

# Endpoints of one side: ports stay ports, a clock stands for its registers and ports
proc side_pins {objects side} {
  set pins {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[kind_of $object] eq "Clock"} {
      if {$side eq "from"} {
        set pins [concat $pins [all_registers -clock $object -output_pins]]
        set key set_input_delay
      } else {
        set pins [concat $pins [dict get $::register_data $name]]
        set key set_output_delay
      }
      if {[dict exists $::port_clock $key]} {
        dict for {port clock} [dict get $::port_clock $key] {
          if {$clock eq $name} {
            lappend pins [get_ports $port]
          }
        }
      }
    } else {
      lappend pins $object
    }
  }
  return $pins
}

# Write each endpoint that an exception covers
set out [open $::env(EXCEPTION_OUT) w]
set sources [open [file rootname $::env(EXCEPTION_OUT)]_sources.tsv w]
puts $sources "index\tstartpoint\tendpoint"
puts $out "index\tcommand\tfile\tline\tendpoint\tkind\tcell"
set index 0
foreach exception $::exceptions {
  lassign $exception command file line parsed
  set from {}
  set to {}
  for {set k 0} {$k < [llength $parsed]} {incr k} {
    switch -- [lindex $parsed $k] {
      -from { set from [side_pins [lindex $parsed [incr k]] from] }
      -to { set to [side_pins [lindex $parsed [incr k]] to] }
      value { incr k }
    }
  }
  if {[llength $from] > 0} {
    set reached [get_fanout -from $from -endpoints_only]
  } else {
    set reached $to
  }
  set found [dict create]
  foreach pin $reached {
    dict set found [get_full_name $pin] $pin
  }
  if {[llength $to] > 0 && [llength $from] > 0} {
    set wanted [dict create]
    foreach pin $to {
      dict set wanted [get_full_name $pin] 1
    }
    set found [dict filter $found script {name pin} {dict exists $wanted $name}]
  }
  # Name the startpoints behind each endpoint, from the smaller side
  if {[llength $from] > 0 && [dict size $found] > 0} {
    if {[llength $from] <= 400} {
      foreach start $from {
        foreach pin [get_fanout -from $start -endpoints_only] {
          if {[dict exists $found [get_full_name $pin]]} {
            puts $sources "$index\t[get_full_name $start]\t[get_full_name $pin]"
          }
        }
      }
    } else {
      set starts [dict create]
      foreach pin $from {
        dict set starts [owner $pin] [get_full_name $pin]
      }
      dict for {name pin} $found {
        foreach start [get_fanin -to $pin -startpoints_only] {
          if {[dict exists $starts [owner $start]]} {
            puts $sources "$index\t[dict get $starts [owner $start]]\t$name"
          }
        }
      }
    }
  }
  dict for {name pin} $found {
    if {[kind_of $pin] eq "Port"} {
      set kind port
      set cell port
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set kind [expr {[string match fake* $cell] ? "macro" : [string match ICG* $cell] ? "clock gate" : "register"}]
    }
    puts $out "$index\t$command\t$file\t$line\t$name\t$kind\t$cell"
  }
  puts "EXCEPTION $index $command line $line: [dict size $found] endpoints"
  incr index
}
close $out
close $sources
puts "EXCEPTION done"
