set task $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set role $::env(HANDOFF_CORNER)
set views $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
if {$task ni {netlist liberty model link clocks}} {
  error "no hand-off task $task"
}
if {$level ni {acq_corr acq_engine}} {
  error "no level $level"
}
if {$mode ni {func shift}} {
  error "no hand-off constraints for mode $mode"
}
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $role]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $role]
set session ${mode}_$role
file mkdir $work

# inputs
# kit views come from the kit, the level's and the front-end macro's from the hand-off folder
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set libs [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
set srams [dict get {
  acq_corr {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
  acq_engine {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
} $level]
set level_dir $views/$level
set sdc flow/constraints/$level.sdc
if {$level eq "acq_corr"} {
  set level_lib $level_dir/acq_corr_$role.lib
} else {
  set level_lib $level_dir/acq_engine_${mode}_$role.lib
}

if {$task eq "liberty"} {
  lappend lefs $level_dir/$level.lef
  lappend libs $level_lib
  set netlist $work/${level}_wrapper.v
  set design ${level}_wrapper
  set wrapper_sdc $work/netlist_$session.wrapper.sdc
} else {
  foreach sram $srams {
    lappend lefs $sram_dir/lef/$sram.lef
    lappend libs $sram_dir/lib/${sram}_$sram_corner.lib
  }
  if {$level eq "acq_engine"} {
    lappend lefs $views/rf_frontend/rf_frontend.lef $views/acq_corr/acq_corr.lef
    lappend libs $views/rf_frontend/rf_frontend_$role.lib $views/acq_corr/acq_corr_$role.lib
  }
  set netlist $level_dir/$level.v
  set design $level
  set spef $level_dir/${level}_$corner.spef
}
if {$task eq "model"} {
  set port_slews $work/netlist_$session.slews
}

set missing 0
foreach file [concat $lefs $libs $netlist $sdc [lmap name {spef wrapper_sdc port_slews} {
  if {[info exists $name]} { set $name } else { continue }
}]] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL missing $file"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# design
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
if {[info exists spef]} {
  read_spef $spef
}

# views against the level's ports
# the wrapper holds every port of the level's netlist, so each must be a pin of the LEF macro and of the Liberty cell
if {$task eq "liberty"} {
  set instance [[ord::get_db_block] findInst u_$level]
  if {$instance eq "NULL"} {
    error "the wrapper has no instance u_$level"
  }
  set master [$instance getMaster]
  set lib_cell [get_lib_cells -quiet */$level]
  if {$lib_cell eq ""} {
    puts "FAIL no Liberty cell $level in $level_lib"
    exit 1
  }
  set failures 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[$master findMTerm $name] eq "NULL"} {
      puts "FAIL pin $name of the netlist is not in $level_dir/$level.lef"
      incr failures
    }
    if {[get_lib_pins -quiet [get_full_name $lib_cell]/$name] eq ""} {
      puts "FAIL pin $name of the netlist is not in $level_lib"
      incr failures
    }
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    }
  }
  puts "LEF macro $level: [llength [$master getMTerms]] pins, supply pins [join $supplies { }]"
  if {$failures} {
    exit 1
  }
}

# constraints
# the model carries no driving cell or load, since write_timing_model adds a clock port's driving cell to every arc
# and an output's load to its arc on top of the load index. The clock ports take the slew that the sign-off driver
# gives them in the netlist session instead of an ideal edge.
if {$task eq "model"} {
  proc set_driving_cell {args} {}
  # kept under another name for the forwarded clocks' arcs below
  rename set_load sdc_set_load
  proc set_load {args} {}
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
unset -nocomplain ::env(SDC_MODE)
if {$task eq "liberty"} {
  source $wrapper_sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  source $sdc
  set_propagated_clock [all_clocks]
}
# the partition's views are written for the sg13g2_buf_8 that drives each of its clock pins at the top, and their
# arcs do not follow the clock pin's slew, so both sides of the comparison take that driver on the clock ports
if {$level eq "acq_corr" && $task eq "netlist"} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk_i ring_clk_i}]
}
set sta_recovery_removal_checks_enabled 1

# clocks and their sources
# a clock created on a pin inside the level starts inside it, and so does one generated from such a pin
set clock_ports {}
set clock_kinds {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set kind port
  if {[llength $sources] == 0} {
    set kind virtual
  }
  foreach source $sources {
    if {[get_ports -quiet [get_full_name $source]] eq ""} {
      set kind inside
    }
  }
  if {$kind eq "port"} {
    foreach source $sources {
      dict set clock_ports [get_full_name $source] $clock
    }
  }
  dict set clock_kinds [get_name $clock] $kind
}

# clocks of the arrivals at an input
proc arrival_clocks {port side} {
  set clocks {}
  set vertex [lindex [[sta::get_port_pin_error port [get_full_name $port]] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] && [get_clocks -quiet $clock] ne ""} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $clocks]
}

proc clock_name {clock} {
  return [expr {$clock in {NULL {}} ? "-" : [get_name $clock]}]
}

# tracking link at the forwarded clock
# the top's netlist session, reported for the receiver: every path from the link registers to the outputs and from
# trk_ready_i, each with its clocks, which handoff.py link-window reads against core_clk_o
if {$task eq "link"} {
  if {$level ne "acq_engine"} {
    error "the tracking link is a port of acq_engine"
  }
  set outputs [get_ports {trk_valid_o trk_data_o[*]}]
  foreach {side name} {min outputs_min max outputs_max} {
    report_checks -path_delay $side -to $outputs -format full_clock_expanded -group_path_count 1000 \
      -endpoint_path_count 4 -digits 3 > $work/link_${session}_$name.rpt
  }
  foreach {side name} {min input_min max input_max} {
    report_checks -path_delay $side -from [get_ports trk_ready_i] -format full_clock_expanded -group_path_count 100 \
      -endpoint_path_count 4 -digits 3 > $work/link_${session}_$name.rpt
  }
  # the front-end macro's samples into the capture registers, whose margins say how far the real macro may stray
  # from the stated sample delays
  foreach {side name} {min samples_min max samples_max} {
    report_checks -path_delay $side -through [get_pins {u_rf/sample_i[*] u_rf/sample_q[*]}] -group_path_count 1 \
      -digits 3 > $work/link_${session}_$name.rpt
  }
  puts "wrote $work/link_${session}_*.rpt"
  exit 0
}

# clock arrivals at the registers
# each register's arrival is the one that the constraints' port budgets average (at_mean_arrival): the active edge at
# the clock pin of each of the level's own flops and latches, propagated from the clock's source with the 5% derates,
# midway between its early and late arrival. Macros (the SRAMs, the front-end macro and the partitions) and clock
# gates are no sinks. handoff.py clock-arrivals takes the mean, min and max of each clock.
if {$task eq "clocks"} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set table [open $work/clocks_$session.tsv w]
  puts $table "session\t$task\t$level\t$mode\t$corner"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $table "clock\t$name\t[join [lmap source [get_property $clock sources] { get_full_name $source }] { }]"
    if {![dict exists $arrivals $name]} {
      continue
    }
    dict for {pin corners} [dict get $arrivals $name] {
      if {[dict size $corners] != 1} {
        error "[get_full_name $pin] has an arrival of $name at [dict size $corners] corners"
      }
      puts $table [format "register\t%s\t%s\t%.6f" $name [get_full_name $pin] [expr {[lindex $corners 1] * 1e9}]]
    }
  }
  puts $table end
  close $table
  puts "wrote $work/clocks_$session.tsv"
  exit 0
}

# timing model
# write_timing_model takes every delay without the derates and at an input slew of zero, as for the partition's
# views, so each check at a data port gets the difference between its worst slack with the derates and the port's
# slew in the netlist session, and its worst slack without either. A port that arrives on several clocks takes the
# largest difference of any of its clocks.
if {$task eq "model"} {
  set data_slews {}
  set slews [open $port_slews]
  while {[gets $slews line] >= 0} {
    lassign $line kind port slew
    if {$kind eq "clock"} {
      set_input_transition $slew [get_ports $port]
      puts "clock port $port: input transition $slew ns"
    } else {
      dict set data_slews $port $slew
    }
  }
  close $slews
  set model $level_lib.new
  write_timing_model -library_name ${level}_${mode}_$role -cell_name $level $model

  # worst slack of each startpoint clock
  # an input that arrives on several clocks (trk_ready_i on ring_clk and core_clk_o in shift) gets every path to
  # each endpoint, so that its check can be made to hold for the clock that needs the most
  proc clock_slacks {from port clock side} {
    if {[llength [dict get $::port_clocks [get_full_name $port] $side]] < 2} {
      set end [lindex [sta::find_timing_paths $from $port -to $clock -path_delay $side -group_path_count 1] 0]
      if {$end eq ""} {
        return {}
      }
      return [dict create [clock_name [get_property $end startpoint_clock]] [$end slack]]
    }
    foreach count {16 256} {
      set ends [sta::find_timing_paths $from $port -to $clock -path_delay $side -group_path_count 1000 \
        -endpoint_path_count $count]
      set slacks {}
      set endpoints {}
      foreach end $ends {
        dict incr endpoints [get_full_name [get_property $end endpoint]]
        set start [clock_name [get_property $end startpoint_clock]]
        if {![dict exists $slacks $start]} {
          dict set slacks $start [$end slack]
        }
      }
      set full [expr {[llength $ends] >= 1000}]
      dict for {finish number} $endpoints {
        if {$number >= $count} {
          set full 1
        }
      }
      if {!$full} {
        return $slacks
      }
    }
    error "cannot tell the worst $side path of each clock from [get_full_name $port] to [get_name $clock]"
  }

  proc check_slacks {clock_ports} {
    set slacks {}
    dict for {clock_port clock} $clock_ports {
      foreach port [all_inputs -no_clocks] {
        foreach {edge from} {rise -rise_from fall -fall_from} {
          foreach {check side} {setup max hold min} {
            dict set slacks [join [list [get_full_name $port] $clock_port $check $edge] \t] \
              [clock_slacks $from $port $clock $side]
          }
        }
      }
    }
    return $slacks
  }
  set input_clocks [dict filter $clock_ports script {port clock} {
    expr {[get_property [get_ports $port] direction] eq "input"}
  }]
  dict for {port slew} $data_slews {
    set_input_transition -max $slew [get_ports $port]
    set_input_transition -min 0.0 [get_ports $port]
  }
  # the clocks of each input's arrivals, which the derates leave as they are
  sta::worst_slack_cmd max
  set port_clocks {}
  foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
      dict set port_clocks [get_full_name $port] $side [arrival_clocks $port $side]
    }
  }
  set derated [check_slacks $input_clocks]
  set_input_transition 0.0 [all_inputs -no_clocks]
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side $kind 1.0
    }
  }
  set plain [check_slacks $input_clocks]

  set offsets [open $work/model_$session.ocv w]
  dict for {key slacks} $derated {
    if {[dict size $slacks] == 0 || [dict size [dict get $plain $key]] == 0} {
      puts $offsets "$key\tnone"
      continue
    }
    set offset ""
    dict for {start slack} $slacks {
      if {![dict exists $plain $key $start]} {
        error "no path of $start without the derates for [join $key { }]"
      }
      set difference [expr {([dict get $plain $key $start] - $slack) * 1e9}]
      if {$offset eq "" || $difference > $offset} {
        set offset $difference
      }
    }
    puts $offsets [format "%s\t%.5f" $key $offset]
  }
  close $offsets
  exec python3 flow/acq_corr/fold_ocv.py $model $work/model_$session.ocv >@ stdout

  # forwarded clocks
  # write_timing_model gives an output port that carries a generated clock (core_clk_o) only arcs from that clock to
  # itself, and no path from the clock port that the level forwards to it. The shift-mode wrapper of the release 1.1
  # hand-off then timed the tracking link against core_clk_o at zero latency and read its outputs' hold 0.079 ns better
  # than the netlist did. A port whose generated clock has its source at a clock port of the level gets a
  # combinational arc from that port instead, with the clock path's delay and slew at each load of the model's load
  # table, taken without the derates as the model's other arcs are. A port whose clock starts inside the level (the
  # front-end macro's core_clk in func) keeps no arc. The arcs from the port to itself are removed in both cases. The
  # wrapper times such an arc without pessimism removal, so the view is the more pessimistic by the common part of
  # the two clock paths.
  set model_channel [open $model]
  set model_text [read $model_channel]
  close $model_channel
  if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} \
      $model_text -> load_index]} {
    error "no load table template_1 in $model"
  }
  set loads [lmap value [split $load_index ,] { string trim $value }]
  write_sdc -no_timestamp $work/model_$session.sdc
  set written [open $work/model_$session.sdc]
  set sdc_text [string map [list "\\\n" ""] [read $written]]
  close $written
  set forward [open $work/model_$session.forward w]
  foreach line [split $sdc_text "\n"] {
    if {![regexp {^create_generated_clock } $line]} {
      continue
    }
    if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port] || [get_property [get_ports $port] direction] ne "output"} {
      continue
    }
    if {![regexp {\-source \[get_ports \{([^\}]*)\}\] -master_clock \[get_clocks \{([^\}]*)\}\]} $line -> source master]} {
      puts $forward "$port\t-"
      puts "forwarded clock at $port: starts inside the level, no arc"
      continue
    }
    # the arrival at the port is that of the generated clock itself, whose source latency is the path from its master
    regexp {\-name (\S+) } $line -> generated
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    set columns {}
    foreach edge {rise fall} mark {^ v} {
      set delays {}
      set slews {}
      foreach load $loads {
        # a generated clock's latency at its own pin is not updated by a new load until the delays are invalidated
        sdc_set_load $load [get_ports $port]
        sta::delays_invalid
        sta::worst_slack_cmd max
        set found ""
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock source_mark] && $clock eq $generated
              && $source_mark eq $mark} {
            set time [expr {([$path arrival] - [[sta::find_clock $generated] time $edge]) * 1e9}]
            if {$found eq "" || $time > $found} {
              set found $time
            }
          }
        }
        $paths finish
        if {$found eq ""} {
          error "no $edge arrival of $generated at the forwarded clock port $port"
        }
        lappend delays [format %.5f $found]
        lappend slews [format %.5f [expr {[$vertex slew $edge max] * 1e9}]]
      }
      lappend columns [join $delays ,] [join $slews ,]
    }
    puts $forward [join [concat $port $source $columns] \t]
    puts "forwarded clock at $port: arc from $source, [lindex [split [lindex $columns 0] ,] 0] ns rising at the smallest load"
  }
  close $forward
  exec python3 scripts/handoff.py forward-clock $model $work/model_$session.forward >@ stdout
  file rename -force $model $level_lib
  puts "wrote $level_lib"
  exit 0
}

# constraints for the views
# the netlist's constraints as the timer holds them, for the wrapper: the level's port delays count from the mean
# clock arrival at its registers (a reference pin), and the views have no registers, so each delay takes that
# arrival folded in. A clock that starts inside the level becomes virtual, and what names other objects inside the
# level is left out, with a comment.
if {$task eq "netlist"} {
  sta::worst_slack_cmd max
  write_sdc -no_timestamp $work/netlist_$session.sdc
  set written [open $work/netlist_$session.sdc]
  set commands {}
  set command ""
  while {[gets $written line] >= 0} {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1]
      continue
    }
    lappend commands "$command$line"
    set command ""
  }
  close $written

  set out [open $work/netlist_$session.wrapper.sdc w]
  set inner_clocks {}
  foreach command $commands {
    if {$command eq "" || [regexp {^(#|current_design )} $command]} {
      continue
    }
    if {[regexp {^create_generated_clock .*-name (\S+) .*-source \[get_pins } $command -> clock]} {
      lappend inner_clocks $clock
      dict set clock_kinds $clock inside
      puts $out "# left out: $command"
      continue
    }
    if {[regexp {^(create_clock .*) \[get_pins \{[^\}]*\}\]$} $command -> virtual]} {
      puts $out "# virtual: $command"
      puts $out $virtual
      continue
    }
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command -> \
      name direction value before pin after]} {
      # the timer takes the reference pin's late arrival for a -max delay and its early one for -min
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set clock [lindex [regexp -inline {\-clock \[get_clocks \{([^\}]*)\}\]} $command] 1]
      set side [expr {[string match "* -min *" $command] ? "min" : "max"}]
      set latency ""
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          set latency [expr {$time * 1e9}]
        }
      }
      if {$latency eq ""} {
        error "no $side arrival of $clock at the reference pin $pin"
      }
      if {$direction eq "input"} {
        set value [expr {$value + $latency}]
      } else {
        set value [expr {$value - $latency}]
      }
      set command [format "%s %.6f %s %s" $name $value $before $after]
    }
    set inner [regexp {get_pins|get_cells|get_nets} $command]
    foreach clock $inner_clocks {
      if {[string first "\{$clock\}" $command] >= 0} {
        set inner 1
      }
    }
    if {$inner} {
      puts $out "# left out: $command"
      continue
    }
    puts $out $command
  }
  close $out

  # exceptions and the objects that they name
  # a port's worst path is traced to the exception that bounds it with the timer's precedence, which puts a false
  # path over a delay bound over a multicycle path, and then -from pins, -to pins, -from clocks and -to clocks
  proc exception_names {objects} {
    set names {}
    set inside 0
    foreach object [concat {*}$objects] {
      set type [sta::object_type $object]
      if {$type eq "Clock"} {
        lappend names [list clock [get_name $object]]
        set inside [expr {$inside || [dict get $::clock_kinds [get_name $object]] ne "port"}]
      } else {
        lappend names [list [string tolower $type] [get_full_name $object]]
        set inside [expr {$inside || $type ne "Port"}]
      }
    }
    return [list $names $inside]
  }

  proc record_exception {kind words} {
    set sides [dict get {set_max_delay max set_min_delay min set_false_path {max min} set_multicycle_path {max min}} \
      $kind]
    set priority [expr {[dict get {set_false_path 4 set_max_delay 3 set_min_delay 3 set_multicycle_path 2} $kind] << 8}]
    set entry [dict create kind $kind from {} to {} inside 0 latency 0]
    set text $kind
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> key]} {
        if {$key eq "through"} {
          error "cannot trace the ports through $kind -through"
        }
        lassign [exception_names [lindex $words [incr index]]] names inside
        dict set entry $key $names
        dict set entry inside [expr {[dict get $entry inside] || $inside}]
        set bits {from {^(port|pin|instance) 64 ^clock 8} to {^(port|pin|instance) 16 ^clock 4}}
        foreach {pattern bit} [dict get $bits $key] {
          if {[lsearch -regexp $names $pattern] >= 0} {
            set priority [expr {$priority | $bit}]
          }
        }
        set types [lsort -unique [lmap name $names { lindex $name 0 }]]
        append text " -$key " [expr {[llength $names] == 1 ? [lindex $names 0 1] :
          "[llength $names] [expr {[llength $types] == 1 ? $types : "object"}]s"}]
      } elseif {$word eq "-hold"} {
        set sides min
      } elseif {$word eq "-setup" && $kind eq "set_false_path"} {
        set sides max
      } elseif {$word eq "-ignore_clock_latency"} {
        dict set entry latency 1
        append text " $word"
      } elseif {$word eq "-comment"} {
        incr index
      }
    }
    lappend ::exceptions [dict merge $entry [dict create sides $sides priority $priority text $text]]
  }

  set exceptions {}
  namespace eval exception {}
  foreach kind {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc exception::$kind {args} "record_exception $kind \$args"
  }
  foreach command $commands {
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $command]} {
      namespace eval exception $command
    }
  }

  set slews [open $work/netlist_$session.slews w]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max] * 1e9)}]
    }
    puts $slews [format "%s %s %.4f" [expr {[dict exists $clock_ports $name] ? "clock" : "data"}] $name $slew]
  }
  close $slews
}

# exception that bounds a path
# the timer marks a path under a delay bound, and a trace that disagrees with that mark stops the session
proc path_bound {end side start finish start_clock end_clock} {
  foreach {key pin clock} [list from $start $start_clock to $finish $end_clock] {
    set keys($key) [list [list port $pin] [list pin $pin] [list instance [file dirname $pin]] [list clock $clock]]
  }
  set bound ""
  foreach entry $::exceptions {
    if {$side ni [dict get $entry sides]} {
      continue
    }
    if {$bound ne "" && [dict get $entry priority] <= [dict get $bound priority]} {
      continue
    }
    set matched 1
    foreach key {from to} {
      set names [dict get $entry $key]
      if {[llength $names] && 1 ni [lmap name $keys($key) { expr {$name in $names} }]} {
        set matched 0
      }
    }
    if {$matched} {
      set bound $entry
    }
  }
  set kind [expr {$bound eq "" ? "" : [dict get $bound kind]}]
  if {($kind in {set_max_delay set_min_delay}) != [$end is_path_delay] || $kind eq "set_false_path"} {
    error "cannot tell which exception bounds the $side path from $start to $finish"
  }
  if {$bound eq ""} {
    return -
  }
  set scope [expr {[dict get $bound inside] ? "inside" : [dict get $bound latency] ? "latency" : "port"}]
  return "$scope [dict get $bound text]"
}

# endpoints without a timing check
# a bound without -to also ends at every pin without fanout, such as an antenna diode's input or a gate input whose
# arc a constant disables. Such a pin holds no check, so a netlist session takes each port's path to the worst
# endpoint that holds one, and counts the pins passed over.
set checked_ports {}
set unchecked {}
proc holds_check {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    return 0
  }
  set cell [[$port cell] liberty_cell]
  set key "[$cell name]/[$port name]"
  if {![dict exists $::checked_ports $key]} {
    set held 0
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs to] eq $port && [regexp {(setup|hold|recovery|removal)$} [$arcs role]]} {
        set held 1
      }
    }
    dict set ::checked_ports $key $held
  }
  if {![dict get $::checked_ports $key]} {
    dict set ::unchecked [get_full_name $pin] $key
  }
  return [dict get $::checked_ports $key]
}

# worst paths at each port, one for each clock of the port's delays
# the port's clock is the one at its delay: an input's startpoint clock, an output's capture clock. A search keeps
# the worst path of each endpoint in each group, and groups follow the capture clock, so an input that arrives on
# several clocks (trk_ready_i on ring_clk and core_clk_o in shift) and every output, whose bounded paths share one
# group whatever their clock, are searched for more paths at each endpoint until no path left out can be worse than
# the worst one kept for its clock. The search stops the session where that takes too many paths.
# the timer frees the paths that one search returns when the next search starts, so each is read at once
proc port_paths {side direction port} {
  set clocks {}
  if {$direction eq "input"} {
    set clocks [arrival_clocks $port $side]
    set search [list -from $port]
  } else {
    set search [list -to $port]
  }
  # an input on one clock: the worst endpoint that holds a check, each group searched deeper where a worse one holds
  # none
  set single [expr {$direction eq "input" && [llength $clocks] < 2}]
  if {$single} {
    set counts {{1 1} {1000 1}}
  } else {
    set counts {{1000 1} {1000 4} {1000 16} {1000 64} {1000 256}}
  }
  foreach pair $counts {
    lassign $pair group_count endpoint_count
    set ends [sta::find_timing_paths {*}$search -path_delay $side -sort_by_slack -group_path_count $group_count \
      -endpoint_path_count $endpoint_count]
    set group_full [expr {[llength $ends] >= $group_count}]
    set hidden 0
    set paths {}
    set endpoints {}
    foreach candidate $ends {
      set slack [format %.3f [expr {[$candidate slack] * 1e9}]]
      set finish [get_full_name [get_property $candidate endpoint]]
      dict lappend endpoints $finish $slack
      if {$::task eq "netlist" && ![holds_check [get_property $candidate endpoint]]} {
        if {[dict size $paths] == 0} {
          set hidden 1
        }
        continue
      }
      set start_clock [clock_name [get_property $candidate startpoint_clock]]
      set end_clock [clock_name [$candidate target_clk]]
      set port_clock [expr {$direction eq "input" ? $start_clock : $end_clock}]
      if {[dict exists $paths $port_clock]} {
        continue
      }
      set start [get_full_name [get_property $candidate startpoint]]
      set bound -
      if {$::task eq "netlist"} {
        set bound [path_bound $candidate $side $start $finish $start_clock $end_clock]
      }
      # the row's register clock is the one at the level's registers
      set clock [expr {$direction eq "input" ? $end_clock : $start_clock}]
      dict set paths $port_clock [list $slack $clock $start $finish $bound]
    }
    if {$single} {
      set exact [expr {!$hidden || !$group_full}]
    } else {
      # a path left out at an endpoint that returned as many paths as asked for is no better than the last of them
      set left_out ""
      dict for {finish slacks} $endpoints {
        if {[llength $slacks] >= $endpoint_count} {
          set last [lindex [lsort -real $slacks] [expr {$endpoint_count - 1}]]
          if {$left_out eq "" || $last < $left_out} {
            set left_out $last
          }
        }
      }
      set exact [expr {!$group_full && $left_out eq ""}]
      if {!$group_full && !$exact && $direction eq "input"} {
        set exact 1
        foreach clock $clocks {
          if {![dict exists $paths $clock] || [lindex [dict get $paths $clock] 0] > $left_out} {
            set exact 0
          }
        }
      }
    }
    if {$exact} {
      break
    }
  }
  if {!$exact && $single} {
    error "more than $group_count endpoints without a timing check on the $side paths of [get_full_name $port]"
  }
  if {!$exact} {
    error "cannot tell the worst $side path of each clock at [get_full_name $port] from $endpoint_count paths an\
      endpoint"
  }
  if {[dict size $paths] == 0} {
    dict set paths - [list none - - - -]
  }
  return $paths
}

set table [open $work/${task}_$session.tsv w]
puts $table "session\t$task\t$level\t$mode\t$corner"
dict for {clock kind} $clock_kinds {
  puts $table "clock\t$clock\t$kind"
}
puts $table [format "worst\tsetup\t%.3f\thold\t%.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
set timed 0
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set direction [get_property [get_ports $port] direction]
  if {[dict exists $clock_ports $port]} {
    puts $table "port\t$port\t$direction\tclock"
    continue
  }
  puts $table "port\t$port\t$direction\tdata"
  foreach side {max min} check {setup hold} {
    dict for {port_clock path} [port_paths $side $direction [get_ports $port]] {
      puts $table [join [concat path $port $check $port_clock $path] \t]
    }
  }
  incr timed
}
set kinds [lsort [dict values $unchecked]]
set tally [lmap kind [lsort -unique $kinds] { format "%s %d" $kind [llength [lsearch -all -exact $kinds $kind]] }]
puts $table "unchecked\t[dict size $unchecked]\t[join $tally {, }]"
puts $table "end\t$timed"
close $table
puts "$task $level $mode $corner: $timed ports timed, [dict size $unchecked] endpoints without a timing check left out\
  [join $tally {, }]"
