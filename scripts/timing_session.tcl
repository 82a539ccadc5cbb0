# Timing session of one level, mode and corner

fconfigure stdout -buffering line
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PROJECT_DIR) $project
puts "session: $level, $mode mode, $corner corner"

# Read the Liberty of this corner alone
# Only one corner is loaded, because a session with several mixes them in generated and
# propagated clock latencies.
set nldm $flow_home/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_64x28.lib

# Read the design
set spefs [expr {[info exists ::env(CHECK_SPEFS)] ? $::env(CHECK_SPEFS) : {}}]
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
  source $flow_home/platforms/asap7/setRC.tcl
} else {
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $level
}

# Count the loaded nets that no SPEF annotates
# Dummy clock loads drive no net, so their outputs are left out of the count.
proc report_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded 0
  set idle 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> partial]} {
      break
    }
    if {$name eq "" || [string match "Found*" $name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      incr loaded
      puts "unannotated $name"
    } else {
      incr idle
    }
  }
  puts "annotation unannotated $loaded idle $idle partial $partial"
}

# Annotate parasitics of every level, the blocks' under their instance path
proc read_parasitics {spefs} {
  foreach {path spef} $spefs {
    puts "parasitics: $spef[expr {$path eq {} ? {} : " at $path"}]"
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
read_parasitics $spefs

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
set sdc $project/constraints/${level}_${mode}.sdc
puts "constraints: $sdc"
read_sdc $sdc
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  foreach extra $::env(CHECK_EXTRA_SDC) {
    puts "constraints: $extra"
    read_sdc $extra
  }
}

# Annotate the level's own parasitics again
# The SDC's set_load on the ports is timed wrongly until the SPEF is read after it.
if {[llength $spefs]} {
  read_parasitics [lrange $spefs 0 1]
} elseif {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
