# Procedures of the routed top's ECO sessions

# Extraction of the routed top as sign-off extracts it: OpenRCX with the platform's rules and
# the via resistances of the platform's setRC.tcl (kilohms there), which the database lacks.
# The extraction rewrites the order of each net's wire segments in the database, so a session
# that calls it writes no database afterwards (a zero-extension M2 stub so rewritten was left
# out of the GDS stream, signoff-top-16).
proc extract_routed {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Write and read one limit report of the timer (report_check_types -verbose), the count worst
# pins of one kind (capacitance or slew) at one corner: each entry is the pin, its limit and its
# value. A line that fits no known form stops the session, and so does a report that ends
# inside an entry.
proc drive_checks {kind scene count} {
  set file $::env(RESULTS_DIR)/6_drive_${kind}_$scene.rpt
  if {$kind eq "capacitance"} {
    report_check_types -max_capacitance -max_count $count -verbose -scenes $scene > $file
  } else {
    report_check_types -max_slew -max_count $count -verbose -scenes $scene > $file
  }
  set entries [read_limit_report $file $kind]
  file delete $file
  return $entries
}
proc read_limit_report {file kind} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set entries {}
  set pin ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $kind" || [regexp {^-+$} $line]} {
      continue
    } elseif {[regexp {^Pin (\S+) [\^v] \(corner (\S+)\)$} $line -> pin corner]} {
      set limit ""
      set value ""
    } elseif {$pin ne "" && [regexp "^max $kind\\s+(\[0-9.\]+)$" $line -> limit]} {
    } elseif {$pin ne "" && [regexp "^$kind\\s+(\[0-9.\]+)$" $line -> value]} {
    } elseif {$pin ne "" && $limit ne "" && $value ne "" &&
              [regexp {^Slack\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line]} {
      lappend entries [list $pin $limit $value]
      set pin ""
    } else {
      utl::error FLW 905 "Drive ECO: unparsed line in $file: $line"
    }
  }
  if {$pin ne ""} {
    utl::error FLW 933 "Drive ECO: $file ends inside the entry of $pin."
  }
  return $entries
}
