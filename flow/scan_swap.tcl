# plain flops become scan flops of the same drive and Vt; the scan pins stay open
# until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set kept {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if { $scan_master eq "NULL" } {
      utl::error FLW 931 "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if { $net ne "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif { [regexp {^DFFASRHQN} $master_name] } {
    # reset synchronizer stages clear asynchronously, and no scan flop can
    lappend kept [$inst getName]
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name] } {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}

if { [llength $unscannable] > 0 } {
  utl::error FLW 932 "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
}
if { [llength $kept] != 4 } {
  utl::error FLW 933 "expected four reset synchronizer flops with asynchronous clear, found [llength $kept]: $kept"
}
utl::info FLW 934 "$swapped flops swapped to scan flops, kept [join $kept {, }]"
