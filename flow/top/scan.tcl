# ============================================================================
# scan.tcl : swap every top flop for its scan flop
# ============================================================================

source flow/common/kit.tcl
source flow/top/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(IN).odb

set block [ord::get_db_block]
array set scan_twin $scan_swap

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SI reads the flop's own QN until the chains are stitched after global
# placement, which changes nothing while SE is low.
set swapped 0
foreach inst [$block getInsts] {
  set plain_master [[$inst getMaster] getName]
  if {![info exists scan_twin($plain_master)]} {
    continue
  }
  set twin_master [[ord::get_db] findMaster $scan_twin($plain_master)]
  if {$twin_master eq "NULL"} {
    error "no master $scan_twin($plain_master)"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block $twin_master $name]
  foreach pin {D CLK QN} {
    [$twin findITerm $pin] connect [dict get $nets $pin]
  }
  [$twin findITerm SE] connect $scan_enable
  [$twin findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Check and checkpoint
# ----------------------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped, [llength $plain] left without scan"
if {[llength $plain] > 0} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

write_db  $::env(OUT).odb
write_def $::env(OUT).def
