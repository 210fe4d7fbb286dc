# clock-to-output tables of a model, {pin clock_pin timing_type table} to the text of its values
proc model_output_tables {model} {
  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  set tables {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((template_\d+|scalar)\)} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge} && [regexp {^\s*values\("(.*)"\);$} $line -> values]} {
      dict set tables [list $pin $related $type $table] $values
    }
  }
  return $tables
}

# earliest and latest arrival at each output, {port clock edge rise_fall min_max} to seconds after the clock edge,
# taken from every clocked path that ends there, as write_timing_model takes the latest
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $name $clock $edge $rf $side]
          if {[dict exists $arrivals {*}$key]} {
            set time [tcl::mathfunc::$side $time [dict get $arrivals {*}$key]]
          }
          dict set arrivals {*}$key $time
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# The model on file gives each output its latest path from the clock, which the timer also takes for the earliest.
# The earliest model is the same cell with each clock-to-output table moved down by the difference between the
# latest and earliest arrival of this session, so the session must first write the same latest tables as the file.
proc write_early_model {library model early} {
  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {cell \("([^"]+)"\)} [join $lines \n] -> cell]} {
    utl::error FLW 40 "$model holds no cell"
  }
  write_timing_model -library_name $library -cell_name $cell $early.check
  set expected [model_output_tables $model]
  set written [model_output_tables $early.check]
  file delete $early.check
  if {[dict size $expected] == 0} {
    utl::error FLW 41 "$model has no clock-to-output table"
  }
  if {$written ne $expected} {
    utl::error FLW 42 "this session's latest tables differ from $model, so its arrivals can't be applied to that model"
  }

  # write_timing_model times the block with the derates and port loads set aside, and with no input budgets
  unset_timing_derate
  set_load 0 [all_outputs]
  worst_slack -min
  worst_slack -max
  set arrivals [output_arrivals]

  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_full_name $clock]
    }
  }

  set result {}
  set pin ""
  set direction ""
  set related ""
  set type ""
  set table ""
  set shifted 0
  set widest 0.0
  set widest_pin ""
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      if {$type eq "combinational" && $direction eq "output"} {
        utl::error FLW 43 "$pin has an input-to-output arc, which the earliest model does not cover"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {$type in {rising_edge falling_edge} && $table ne "" \
                && [regexp {^(\s*values\(")(.*)("\);)$} $line -> head values tail]} {
      if {![dict exists $clock_of $related]} {
        utl::error FLW 44 "$pin is timed from $related, which carries no clock"
      }
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin [dict get $clock_of $related] $edge $rf]
      if {![dict exists $arrivals {*}$key min] || ![dict exists $arrivals {*}$key max]} {
        utl::error FLW 45 "$pin has no earliest or no latest $rf arrival from $related"
      }
      set shift [sta::time_sta_ui [expr {[dict get $arrivals {*}$key max] - [dict get $arrivals {*}$key min]}]]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
      incr shifted
      if {$shift > $widest} {
        set widest $shift
        set widest_pin $pin
      }
    }
    lappend result $line
  }
  set file [open $early w]
  puts -nonewline $file [join $result \n]
  close $file
  utl::info FLW 46 [format "moved %d clock-to-output tables in %s to the earliest arrival, by up to %.1f ps at %s" \
    $shifted $early [expr {$widest * 1000}] $widest_pin]
}
