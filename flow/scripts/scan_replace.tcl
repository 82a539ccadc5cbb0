# Scan flop replacement

# Swap each DFFHQN for the SDFH and each falling-edge DFFLQN for the SDFL of the same drive and
# threshold voltage. OpenROAD's scan_replace is not used, because it fails on ASAP7's scan cells.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive threshold]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "No scan twin SDF${edge}x${drive}_ASAP7_75t_$threshold for [$inst getName]."
  }

  # Keep the nets and the name, then rebuild the instance on the scan master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
  set area_after [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
  incr swapped
}

# Stop on any register left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]] \
        && ![regexp {^SDF[HL]} [$master getName]]} {
    utl::error FLW 901 "Register [$inst getName] ([$master getName]) has no scan twin."
  }
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 900 [format "Scan replace: %d flops, cell area %+.1f um2." \
  $swapped [expr {double($area_after - $area_before) / $dbu / $dbu}]]
