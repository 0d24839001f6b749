package require json

lassign $argv final_dir report_file level
if {$level eq ""} {
  set level fbc
}
set project_root [file normalize [pwd]]
set final_dir [file normalize $final_dir]
set report_file [file normalize $report_file]
set session_script [file normalize [file join [file dirname [info script]] handoff_session.tcl]]

# LIBRARIES
set kit [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.ref
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set sram_libs {}
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend sram_libs $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
}

# SIGN-OFF FIGURES
set figures {}
set notes {}
if {[file exists $report_file]} {
  set channel [open $report_file]
  set report [json::json2dict [read $channel]]
  close $channel
  set figures [dict get $report figures]
  set layout_hashes [dict values [dict filter [dict get $report inputs] key */fbc.def]]
  if {[file exists $final_dir/fbc.def] && [llength $layout_hashes]} {
    set hash [lindex [exec sha256sum $final_dir/fbc.def] 0]
    if {$hash ni $layout_hashes} {
      lappend notes "the sign-off report timed another fbc.def than $final_dir/fbc.def, so its figures may belong to an earlier layout"
    }
  }
} else {
  lappend notes "no sign-off report at $report_file, so no figure is compared; that alone does not fail the check"
}

# SESSIONS
# Each session runs in an empty folder outside the project, so that the SDC
# can reach no file of the project by a relative path.
set temp_root [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}]
set work_dir [exec mktemp -d [file join $temp_root fbc-handoff.XXXXXX]]
if {[string first $project_root/ [file normalize $work_dir]/] == 0} {
  puts "handoff-check: $work_dir lies inside the project, set TMPDIR elsewhere"
  exit 1
}

# Fill and tap cells have no Liberty and no logic, so the netlist reader's
# black boxes for them are expected. Any other warning fails.
set expected_lines {
  {^Warning 198: .*, module sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1) not found\. Creating black box for }
}

set faults {}
set rows {}
foreach mode {func shift} {
  set sdc $final_dir/${level}_$mode.sdc
  if {![file exists $sdc]} {
    lappend faults "$mode: $sdc is missing"
    continue
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(source|read_sdc|include)\s.*} $text line]} {
    lappend faults "$mode: the SDC reads another file ($line)"
  }
  set channel [open $work_dir/fbc_$mode.sdc w]
  puts -nonewline $channel $text
  close $channel

  dict for {corner corner_name} $corners {
    set label "$mode $corner_name"
    set log $work_dir/${mode}_$corner_name.log
    set env(HANDOFF_CELL_LIB) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib
    set env(HANDOFF_SRAM_LIBS) $sram_libs
    set env(HANDOFF_NETLIST) $final_dir/fbc.v
    set env(HANDOFF_SPEF) $final_dir/fbc_$corner.spef
    set env(HANDOFF_SDC) $work_dir/fbc_$mode.sdc
    cd $work_dir
    set status [catch {exec sta -no_init -no_splash -exit $session_script >& $log}]
    cd $project_root
    if {$status} {
      lappend faults "$label: the session ended with an error"
    }

    set slack {}
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} continue
      if {[regexp {^handoff: (setup|hold) (-?[0-9.]+)$} $line -> side value]} {
        dict set slack $side $value
        continue
      }
      set known 0
      foreach pattern $expected_lines {
        if {[regexp $pattern $line]} { set known 1 }
      }
      if {$known} continue
      if {[regexp {^Warning [0-9]+: .* not found\.?$} $line]} {
        lappend faults "$label: matches nothing: $line"
      } elseif {[regexp {^Warning} $line]} {
        lappend faults "$label: warning: $line"
      } elseif {[regexp {^Error} $line]} {
        lappend faults "$label: error: $line"
      } else {
        lappend faults "$label: unexpected output: $line"
      }
    }
    close $channel
    foreach side {setup hold} {
      if {![dict exists $slack $side]} {
        lappend faults "$label: no $side slack"
        dict set slack $side ""
      }
    }
    lappend rows [list $mode $corner_name [dict get $slack setup] [dict get $slack hold]]
  }
}
file delete -force $work_dir

# REPORT
proc figure {figures key} {
  if {![dict exists $figures $key]} {
    return "no sign-off figure"
  }
  format %.4f [dict get $figures $key]
}
proc difference {value reference} {
  if {![string is double -strict $value] || ![string is double -strict $reference]} {
    return "-"
  }
  format %+.4f [expr {$value - $reference}]
}

puts "handoff-check: $final_dir, sign-off figures from $report_file"
set format "%-6s %-13s %9s %19s %10s %9s %19s %10s"
puts [format $format mode corner setup sign-off difference hold sign-off difference]
foreach row $rows {
  lassign $row mode corner_name setup hold
  set setup_reference [figure $figures setup_slack_${mode}_${corner_name}_ns]
  set hold_reference [figure $figures hold_slack_${mode}_${corner_name}_ns]
  puts [format $format $mode $corner_name $setup $setup_reference [difference $setup $setup_reference] \
    $hold $hold_reference [difference $hold $hold_reference]]
}
foreach note $notes {
  puts "handoff-check: note: $note"
}
foreach fault $faults {
  puts "handoff-check: $fault"
}
if {[llength $faults]} {
  puts "HANDOFF CHECK FAIL: [llength $faults] faults"
  exit 1
}
puts "HANDOFF CHECK PASS"
