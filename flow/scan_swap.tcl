# Scan flop swap

# Replace every flop by the scan flop of the same drive. The flow's own scan_replace
# crashes on ASAP7, and odb's swapMaster refuses masters with more pins, so each flop
# is rebuilt in place. SDFHxN and DFFHQNxN both hold !D on QN while SE is low
# (Liberty next_state "(!D * !SE) + (!D * !SI) + (SE * !SI)" against "!D"), so the
# functional sense is kept. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 801 "scan_en drives no net, so scan flops cannot be enabled"
}

set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]

  # Find the scan twin
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set scan_name SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set scan_name SDFLx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 802 "[$flop getName] is a $master_name, which has no scan twin"
  } else {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 803 "$scan_name is not in the loaded LEF"
  }

  # Rebuild the flop under its own name
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set iterm [$flop findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

utl::info FLW 804 "Swapped $swapped flops for scan flops"
if {$swapped == 0} {
  utl::error FLW 805 "no flop was swapped"
}
