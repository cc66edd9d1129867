# Hand-off views of the routed block, one view a session

source flow/settings.tcl
set_thread_count $thread_count
set view_dir $flow_dir/views
file mkdir $view_dir

switch $::env(VIEW) {
  lef {
    read_db $flow_dir/10_final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/rbm.lef
  }

  netlist {
    read_db $flow_dir/10_final.odb
    write_verilog $view_dir/rbm.v
  }

  spef {
    # Without the cells' Liberty the extraction cuts the wires into 1.37
    # million pieces instead of 1.01 million, and the SPEF no longer matches
    # the wires that the timing models were written with.
    foreach liberty $liberty_files {
      read_liberty $liberty
    }
    read_db $flow_dir/10_final.odb
    source flow/rc.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_spef $view_dir/rbm.spef
  }

  sdc {
    # Both corners, so that each budget's reference register is the one
    # nearest the mean clock arrival at both. The wires are extracted before
    # the SDC is read, because the budgets take that register when they are
    # set.
    source flow/load_corners.tcl
    read_db $flow_dir/10_final.odb
    set ::clock_tree_built 1
    source flow/rc.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set mode $::env(VIEW_MODE)
    read_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $mode]
    set sdc_view $view_dir/rbm_$mode.sdc
    write_sdc $sdc_view

    # The driving cells are written with the name of the slow library, which
    # a session at another corner does not have. Without it the cell is
    # taken from whichever library holds it.
    set handle [open $sdc_view]
    set text [read $handle]
    close $handle
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set handle [open $sdc_view w]
    puts -nonewline $handle $text
    close $handle
  }

  liberty {
    # With both corners loaded, a fast model takes the slow clock-to-output,
    # which hides hold misses at the top level.
    set corner $::env(VIEW_CORNER)
    foreach liberty [dict get [list slow $liberty_files fast $fast_liberty_files] $corner] {
      read_liberty $liberty
    }
    read_db $flow_dir/10_final.odb

    # Constraints without the ports' driving cells
    # The top level drives the pins with its own cells. Read with them, every
    # arc of the model would carry the driver's delay as well.
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $view_dir/rbm_func.sdc
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell
    source flow/rc.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_timing_model -library_name rbm_$corner $view_dir/rbm_$corner.lib

    # Reference registers
    # Each port budget counts from the clock pin of one register. Its early
    # and late clock arrival behind the clock port go beside the model, so
    # that a wrapper around the model can set the same budgets.
    set handle [open $view_dir/rbm_func.sdc]
    set text [read $handle]
    close $handle
    set references {}
    foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
      dict set references $clock $pin
    }
    set handle [open $view_dir/rbm_${corner}_reference.txt w]
    puts $handle "# clock, early and late arrival in ps behind the clock port without its driver, register pin"
    dict for {clock pin} $references {
      with_output_to_variable arrival {report_arrival -digits 2 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
        error "views: no rising arrival of $clock at $pin"
      }
      puts $handle [list $clock $early $late $pin]
    }
    close $handle
  }
}
puts "views: $::env(VIEW) written to $view_dir"
