proc report_corner_slack {stage} {
  foreach {side check corner} {max setup slow min hold fast} {
    set worst [sta::worst_slack -$side -scene $corner]
    set total [sta::total_negative_slack -$side -scene $corner]
    utl::info FLW 961 [format "%s: %s at %s, worst %.1f ps, total %.1f ps" $stage $check $corner \
      $worst $total]
  }
}

# mean arrival at the registers' clock pins and the arrival at each macro's clock pins, in ps, from
# the same measure that the port budgets use
proc report_clock_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner seconds} $means {
    utl::info FLW 962 [format "%s registers at %s: mean arrival %.1f ps over %d clock pins" \
      $name $corner [expr {$seconds * 1e12}] [dict size $pins]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals $name]} {
        continue
      }
      set text {}
      dict for {corner seconds} [dict get $arrivals $name] {
        lappend text [format "%s %.1f ps" $corner [expr {$seconds * 1e12}]]
      }
      utl::info FLW 963 "[get_full_name $pin]: [join $text {, }]"
    }
  }
}

# a chain of cells in front of one pin, named from stem and each placed on the pin's instance
# for the legaliser
proc delay_pin {inst_name pin_name master_name count stem} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    set name "${stem}_$index"
    set input [$iterm getNet]
    set delay [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$input getSigType]
    $iterm disconnect
    $iterm connect $output
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $output
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
  }
}

# hold misses that repair left at scan inputs, where the shift path has a period of slack, get
# delay cells, one for each step of the given delay at the fast corner
proc mend_scan_hold {master_name step margin} {
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set count [expr {int(ceil(($margin - $slack) / $step))}]
    set inst_name [get_full_name [get_property $pin instance]]
    delay_pin $inst_name SI $master_name $count ${inst_name}_scan_delay
    incr mended
  }
  utl::info FLW 965 "$mended scan inputs given delay cells for hold"
}

# port registers' spread about the mean arrival at each corner
proc report_port_spread {stage} {
  set inputs [get_ports {pix_* stk_tready rst_n prm_* cfg_* bist_mode bist_start scan_in*}]
  set registers {}
  foreach object [concat [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$object is_top_level_port]} {
      dict set registers [get_full_name [$object instance]] 1
    }
  }
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $registers $inst]} {
      dict for {corner seconds} $corners {
        dict lappend offsets $corner [list [expr {($seconds - [dict get $means $corner]) * 1e12}] $inst]
      }
    }
  }
  dict for {corner items} $offsets {
    set sorted [lsort -real -index 0 $items]
    lassign [lindex $sorted 0] early early_name
    lassign [lindex $sorted end] late late_name
    utl::info FLW 967 [format "%s: %d port registers at %s, from %+.1f ps (%s) to %+.1f ps (%s)" \
      $stage [llength $items] $corner $early $early_name $late $late_name]
  }
}
