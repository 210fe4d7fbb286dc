# The port budgets are set aside while the constraints are read, because the model's arcs count from the pins
# and the derated timing below needs a delay of its own on each input, which OpenSTA can't put in place of one
# with a reference pin. The clock of each budget is kept for that.
proc read_sdc_without_budgets {sdc} {
  global budget_clocks
  set budget_clocks {}
  rename set_input_delay budget_input_delay
  proc set_input_delay {args} {
    global budget_clocks
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [lindex $args end] {
      dict set budget_clocks [get_full_name $port] $clock
    }
  }
  read_sdc $sdc
  rename set_input_delay {}
  rename budget_input_delay set_input_delay
}

# write_timing_model times the block with the derates set aside, and the level above can't derate a check arc.
# Each setup and hold value is therefore timed again with the derates in force and replaced in the model.
proc write_derated_model {library cell model} {
  global budget_clocks
  write_timing_model -library_name $library -cell_name $cell $model
  foreach port [all_inputs -no_clocks] {
    set clock [lindex [all_clocks] 0]
    if {[dict exists $budget_clocks [get_full_name $port]]} {
      set clock [dict get $budget_clocks [get_full_name $port]]
    }
    set_input_delay 0 -clock $clock $port
  }
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set data [$end data_arrival_time]
          set clock [$end target_clk_delay]
          if {$side eq "max"} {
            set margin [expr {$data - $clock + [$end margin]}]
          } else {
            set margin [expr {$clock - $data + [$end margin]}]
          }
          if {$worst eq "" || $margin > $worst} {
            set worst $margin
          }
        }
        if {$worst ne ""} {
          dict set margins [get_full_name $port] $side $edge [sta::time_sta_ui $worst]
        }
      }
    }
  }

  set file [open $model]
  set lines [split [read $file] \n]
  close $file
  set replaced 0
  set pin ""
  set side ""
  set edge ""
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
      set side [dict get {setup max hold min} $check]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && [regexp {^(\s*values\(")[-0-9.e]+("\);)$} $line -> head tail]} {
      if {[dict exists $margins $pin $side $edge]} {
        set line $head[format %.5f [dict get $margins $pin $side $edge]]$tail
        incr replaced
      }
    }
    lappend patched $line
  }
  set file [open $model w]
  puts -nonewline $file [join $patched \n]
  close $file
  utl::info FLW 31 "replaced $replaced setup and hold values in $model with derated ones"
}
