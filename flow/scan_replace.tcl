set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive. The masters differ in their pin count, so the scan flop is made
# beside the old one, takes over its nets and then its name. Both have QN = !D in normal operation. In shift QN is
# !SI, so the chains invert from flop to flop, which shift does not mind.

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    continue
  }
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "scan: $master has no scan twin SDFH$suffix"
  }
  set name [$inst getName]
  set flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
  incr swapped
}

# Registers of any other kind could not be scanned, so the flow stops on them.
set unscanned {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned] > 0} {
  error "scan: [llength $unscanned] registers have no scan twin, such as [lindex $unscanned 0]"
}
puts "scan: $swapped flops replaced by scan flops, SE on [$scan_enable getName]"
