# Hand-off manifest

set out $::env(HANDOFF_OUT)
set run $::env(HANDOFF_RUN)
set commit [exec git rev-parse HEAD]
set changed [expr {[exec git status --porcelain --untracked-files=no] ne "" ? "yes" : "no"}]

proc digest {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Describe each file by its name
set kinds {
  *.odb {routed database, copy of the final database}
  *.gds {GDS with fill, copy of the final stage's GDS}
  *.lef {abstract, whole outline obstructed on every obstructed layer}
  *_slow.lib {Liberty of the functional mode, slow corner (SS, 0.63 V, 100 C)}
  *_typical.lib {Liberty of the functional mode, typical corner (TT)}
  *_fast.lib {Liberty of the functional mode, fast corner (FF)}
  *_pg.v {netlist with supply pins}
  *.v {netlist without supply pins}
  *.spef {parasitics of the one extraction corner}
  *_func.sdc {constraints of the functional mode}
  *_shift.sdc {constraints of the scan shift mode}
}
set makers {
  tbin_slice.lef flow/slice/views.tcl
  tbin_slice_*.lib flow/slice/views.tcl
  tbin_top_*.lib flow/handoff/top_view.tcl
  *.sdc flow/handoff/mode_sdc.tcl
  *.odb "cp (make handoff)"
  *.gds "cp (make handoff)"
  * flow/handoff/export.tcl
}

set channel [open $out/manifest.txt w]
puts $channel "Transparency binner hand-off"
puts $channel ""
puts $channel "run     $run"
puts $channel "commit  $commit (uncommitted changes in tracked files: $changed)"
puts $channel "written [clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S %Z}] by flow/handoff/manifest.tcl (make handoff)"
puts $channel ""
puts $channel "Sources"
foreach {label path} [list tbin_slice $::env(HANDOFF_SLICE_FINAL) tbin_top $::env(HANDOFF_TOP_FINAL)] {
  puts $channel [format "  %-11s %s sha256 %s" $label $path [digest $path]]
}
puts $channel "  slice views read by the top: $::env(HANDOFF_TOP_SLICE_VIEWS)"
puts $channel "  pin orders: doc/pins/tbin_slice.pins and doc/pins/tbin_top.pins, held to the sources by make pin-order-check"
puts $channel ""
puts $channel "Notes"
puts $channel "  Liberty of both levels, and any timing through an SRAM, rest on the SRAM's only Liberty model"
puts $channel "  (fakeram_256x64, typical) under a 10% derate at every corner. Those arcs are estimates."
puts $channel "  ASAP7 has one extraction rule set, so each level has one SPEF, which serves the slow, typical and fast corners."
puts $channel "  The abstracts obstruct the whole outline on every layer that holds shapes, except that the top's M7 leaves a channel over each reserved track."
puts $channel ""
puts $channel "Files (level, file, bytes, sha256, content, made by)"
foreach level {tbin_slice tbin_top} {
  foreach path [lsort [glob -nocomplain -type f $out/$level/*]] {
    set name [file tail $path]
    set kind ""
    foreach {pattern text} $kinds {
      if {[string match $pattern $name]} {
        set kind $text
        break
      }
    }
    if {$kind eq ""} continue
    set maker ""
    foreach {pattern text} $makers {
      if {[string match $pattern $name]} {
        set maker $text
        break
      }
    }
    puts $channel [format "  %-11s %-22s %10d %s  %s, %s, run %s" $level $name [file size $path] [digest $path] $kind \
      $maker $run]
  }
}
close $channel
puts "manifest: wrote $out/manifest.txt"
