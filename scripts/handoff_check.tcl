# Hand-off views against each other

foreach name {HANDOFF_OUT HANDOFF_TOP_DATABASE HANDOFF_TOP_SLICE_VIEWS HANDOFF_SIGNOFF_CONFIG} {
  if {![info exists ::env($name)]} {
    puts stderr "usage: HANDOFF_OUT=DIR HANDOFF_TOP_DATABASE=ODB HANDOFF_TOP_SLICE_VIEWS=DIR HANDOFF_SIGNOFF_CONFIG=TOML\
      openroad -exit scripts/handoff_check.tcl"
    exit 2
  }
}
set out $::env(HANDOFF_OUT)
set configs [dict create tbin_slice signoff/tbin_slice.toml tbin_top $::env(HANDOFF_SIGNOFF_CONFIG)]
set corners {slow typical fast}
set mismatches 0

proc mismatch {text} {
  global mismatches
  incr mismatches
  if {$mismatches <= 40} {
    puts "handoff_check: MISMATCH $text"
  }
}

proc read_text {path} {
  if {![file isfile $path]} {
    mismatch "$path is missing"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read a LEF macro: size, pins {name {direction use shapes}} and obstructions {layer rectangles}
# Every line of the macro must parse, so that a view the reader does not understand fails.
proc read_lef {path} {
  set name ""
  set size {}
  set pins {}
  set obstructions {}
  set pin ""
  set layer ""
  set section ""
  foreach line [split [read_text $path] \n] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> name]} {
      set section macro
    } elseif {$section eq ""} {
      continue
    } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {direction "" use SIGNAL shapes {}}
      set section pin
    } elseif {[regexp {^DIRECTION (\S+) ;$} $line -> direction] && $section eq "pin"} {
      dict set pins $pin direction [string tolower $direction]
    } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $section eq "pin"} {
      dict set pins $pin use $use
    } elseif {$line eq "OBS"} {
      set section obstruction
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      continue
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
      set rectangle [list [format %.3f $x1] [format %.3f $y1] [format %.3f $x2] [format %.3f $y2]]
      if {$section eq "pin"} {
        dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end [list $layer {*}$rectangle]]
      } else {
        dict lappend obstructions $layer $rectangle
      }
    } elseif {[regexp {^(PORT|END.*|FOREIGN .*|CLASS .*|ORIGIN .*|SYMMETRY .*|SITE .*|SHAPE .*)$} $line]} {
      continue
    } elseif {$line ne ""} {
      mismatch "[file tail $path]: unparsed line '$line'"
    }
  }
  return [dict create name $name size $size pins $pins obstructions $obstructions]
}

# Read Liberty: cell name and pins {name direction}
proc read_liberty_pins {path} {
  set cell ""
  set pins {}
  set current ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      continue
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> current]} {
      continue
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set current ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction] && $current ne ""} {
      dict set pins $current $direction
      set current ""
    }
  }
  return [list $cell $pins]
}

# Read Liberty arcs: the related pins of each pin's timing groups {pin {related ...}}
proc read_liberty_arcs {path} {
  set arcs {}
  set current ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> current]} {
      continue
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set current ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related] && $current ne ""} {
      dict lappend arcs $current $related
    }
  }
  return $arcs
}

# Read a netlist's module name and ports {name direction}, buses bit by bit
proc read_netlist_ports {path} {
  set module ""
  set ports {}
  foreach line [split [read_text $path] \n] {
    if {$module eq "" && [regexp {^module (\S+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  return [list $module $ports]
}

# Compare two pin dictionaries by name and direction
proc compare_pins {label_a pins_a label_b pins_b} {
  foreach name [dict keys $pins_a] {
    if {![dict exists $pins_b $name]} {
      mismatch "$name is in $label_a and not in $label_b"
    } elseif {[dict get $pins_a $name] ne [dict get $pins_b $name]} {
      mismatch "$name is [dict get $pins_a $name] in $label_a and [dict get $pins_b $name] in $label_b"
    }
  }
  foreach name [dict keys $pins_b] {
    if {![dict exists $pins_a $name]} {
      mismatch "$name is in $label_b and not in $label_a"
    }
  }
}

# Read a sign-off configuration: each mode's constraint files and the views named for tbin_slice
proc config_path {value vars} {
  dict for {name path} $vars {
    set value [string map [list "\$$name" $path] $value]
  }
  return [file normalize $value]
}
proc read_config {path} {
  set vars {}
  set modes {}
  set slice_views {}
  set section ""
  set name ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> section]} {
      set name ""
    } elseif {$section eq "vars" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
      dict set vars $key $value
    } elseif {$section in {macro mode} && [regexp {^\s*name\s*=\s*"([^"]*)"} $line -> name]} {
      continue
    } elseif {$section eq "mode" && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> files]} {
      dict set modes $name [regexp -all -inline {[^",\s]+} $files]
    } elseif {$section eq "macro" && $name eq "tbin_slice" && [regexp {^\s*(lef|gds)\s*=\s*"([^"]*)"} $line -> key value]} {
      dict set slice_views $key [config_path $value $vars]
    } elseif {$section eq "macro" && $name eq "tbin_slice" && [regexp {^\s*lib\s*=\s*\{(.*)\}} $line -> table]} {
      foreach {-> corner value} [regexp -all -inline {(\w+)\s*=\s*"([^"]*)"} $table] {
        dict set slice_views $corner [config_path $value $vars]
      }
    }
  }
  return [dict create modes $modes slice_views $slice_views]
}

# Check each level's abstract, Liberty and netlists
foreach level {tbin_slice tbin_top} {
  set folder $out/$level
  set lef [read_lef $folder/$level.lef]
  if {[dict get $lef name] ne $level} {
    mismatch "$level.lef holds macro '[dict get $lef name]'"
  }
  set signals {}
  set supplies {}
  dict for {name pin} [dict get $lef pins] {
    if {[dict get $pin use] in {POWER GROUND}} {
      dict set supplies $name inout
    } else {
      dict set signals $name [dict get $pin direction]
    }
  }

  # Obstruct the whole outline on every obstructed layer
  # The top's M7 is held to the reserved tracks further down, once the technology is read.
  lassign [dict get $lef size] width height
  set outline [list 0.000 0.000 [format %.3f $width] [format %.3f $height]]
  if {![dict size [dict get $lef obstructions]]} {
    mismatch "$level.lef has no obstruction"
  }
  dict for {layer rectangles} [dict get $lef obstructions] {
    if {$level eq "tbin_top" && $layer eq "M7"} {
      continue
    }
    if {$outline ni $rectangles} {
      mismatch "$level.lef does not obstruct the whole outline on $layer"
    }
  }
  if {$level eq "tbin_top"} {
    set top_lef $lef
  }

  # Hold Liberty pins and directions to the abstract
  foreach corner $corners {
    lassign [read_liberty_pins $folder/${level}_$corner.lib] cell pins
    if {$cell ne $level} {
      mismatch "${level}_$corner.lib holds cell '$cell'"
    }
    # write_timing_model lists the supply pins as inputs, so they are held by name only.
    foreach supply [dict keys $supplies] {
      if {![dict exists $pins $supply]} {
        mismatch "$supply is in $level.lef and not in ${level}_$corner.lib"
      }
      set pins [dict remove $pins $supply]
    }
    compare_pins $level.lef $signals ${level}_$corner.lib $pins

    # Hold the resets' arcs through the synchronizers' asynchronous clear to the ready and valid outputs
    if {$level eq "tbin_top"} {
      set arcs [read_liberty_arcs $folder/${level}_$corner.lib]
      foreach {reset output} {gpu_rst_n intake_ready gpu_rst_n resolve_ready gpu_rst_n list_valid presetn apb_pready} {
        if {![dict exists $arcs $output] || $reset ni [dict get $arcs $output]} {
          mismatch "${level}_$corner.lib has no arc from $reset to $output"
        }
      }
    }
  }

  # Hold the netlists' ports to the abstract
  lassign [read_netlist_ports $folder/$level.v] module ports
  if {$module ne $level} {
    mismatch "$level.v holds module '$module'"
  }
  compare_pins $level.lef $signals $level.v $ports
  lassign [read_netlist_ports $folder/${level}_pg.v] module ports
  compare_pins $level.lef [dict merge $signals $supplies] ${level}_pg.v $ports

  # Hold each mode's constraints to the files that sign-off reads for it
  set config [read_config [dict get $configs $level]]
  foreach mode {func shift} {
    set text [read_text $folder/${level}_$mode.sdc]
    if {![regexp -line {^# sources: (.*)$} $text -> sources]} {
      mismatch "${level}_$mode.sdc names no sources"
    } elseif {![dict exists $config modes $mode] || $sources ne [dict get $config modes $mode]} {
      mismatch "${level}_$mode.sdc comes from '$sources', sign-off reads '[expr {[dict exists $config modes $mode] ?\
        [dict get $config modes $mode] : {no such mode}}]'"
    }
    if {![regexp {create_clock} $text]} {
      mismatch "${level}_$mode.sdc creates no clock"
    }
  }
  puts "handoff_check: $level, [dict size $signals] signal and [dict size $supplies] supply pins held across the abstract,\
    [llength $corners] Liberty corners and both netlists"
}

# Hold the top's slice views to sign-off's, by path and by content
set signoff_views [dict get [read_config $::env(HANDOFF_SIGNOFF_CONFIG)] slice_views]
set top_views [file normalize $::env(HANDOFF_TOP_SLICE_VIEWS)]
set files {lef tbin_slice.lef gds tbin_slice.gds slow tbin_slice_slow.lib typical tbin_slice_typical.lib
  fast tbin_slice_fast.lib}
dict for {key name} $files {
  if {![dict exists $signoff_views $key]} {
    mismatch "[file tail $::env(HANDOFF_SIGNOFF_CONFIG)] names no tbin_slice $key view"
    continue
  }
  set named [dict get $signoff_views $key]
  if {$named ne "$top_views/$name"} {
    mismatch "the top reads $top_views/$name, sign-off reads $named"
  }
  if {![file isfile $named] || ![file isfile $out/tbin_slice/$name]} {
    mismatch "$named or $out/tbin_slice/$name is missing"
  } elseif {[lindex [exec sha256sum $named] 0] ne [lindex [exec sha256sum $out/tbin_slice/$name] 0]} {
    mismatch "$named differs from the hand-off's $name, made from the final slice"
  }
}

# Read every Liberty view with the timer, as integration will
foreach level {tbin_slice tbin_top} {
  foreach corner $corners {
    set path $out/$level/${level}_$corner.lib
    if {[file isfile $path] && [catch {read_liberty $path} message]} {
      mismatch "${level}_$corner.lib does not read: $message"
    }
  }
}

# Hold the slice inside the top's database to the abstract that sign-off reads
set database $::env(HANDOFF_TOP_DATABASE)
if {![file isfile $out/tbin_top/tbin_top.odb] || ![file isfile $database]} {
  mismatch "$out/tbin_top/tbin_top.odb or $database is missing"
} elseif {[lindex [exec sha256sum $database] 0] ne [lindex [exec sha256sum $out/tbin_top/tbin_top.odb] 0]} {
  mismatch "the hand-off's tbin_top.odb is not $database"
}
read_db $database
set master [[ord::get_db] findMaster tbin_slice]
if {$master eq "NULL"} {
  mismatch "[file tail $database] holds no tbin_slice"
} elseif {[dict exists $signoff_views lef]} {
  set signoff_lef [read_lef [dict get $signoff_views lef]]
  set size [list [format %.3f [ord::dbu_to_microns [$master getWidth]]] [format %.3f [ord::dbu_to_microns [$master getHeight]]]]
  set lef_size [lmap value [dict get $signoff_lef size] {format %.3f $value}]
  if {$size ne $lef_size} {
    mismatch "the top's tbin_slice is $size um, sign-off's abstract $lef_size um"
  }
  set database_pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {format %.3f [ord::dbu_to_microns $value]}]]
      }
    }
    dict set database_pins [$mterm getName] [list [string tolower [$mterm getIoType]] [lsort $shapes]]
  }
  set lef_pins [dict map {name pin} [dict get $signoff_lef pins] {
    list [dict get $pin direction] [lsort [dict get $pin shapes]]
  }]
  compare_pins "the top's tbin_slice" $database_pins "sign-off's tbin_slice.lef" $lef_pins
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      dict set obstructed $layer 1
    }
  }
  foreach layer [dict keys [dict get $signoff_lef obstructions]] {
    if {![dict exists $obstructed $layer]} {
      mismatch "the top's tbin_slice does not obstruct the whole outline on $layer, sign-off's abstract does"
    }
  }
  puts "handoff_check: the top's tbin_slice held to [dict get $signoff_views lef]"
}

# Hold the top's M7 obstructions to the reserved tracks
# Tracks lie at 0.016 um + i * 0.064 um, and every fourth one from i = 3 is reserved for chip-level routes. A track
# is open when a minimum-width wire on it keeps the spacing rule of the technology from every obstruction, and
# from every pin for a reserved track. Each non-reserved track must be closed over the whole height.
set m7 [[ord::get_db_tech] findLayer M7]
set wire [$m7 getWidth]
set half_wire [expr {$wire / 2}]
set offset [ord::microns_to_dbu 0.016]
set pitch [ord::microns_to_dbu 0.064]
set top_width 0
set top_height 0
if {[llength [dict get $top_lef size]] == 2} {
  lassign [lmap value [dict get $top_lef size] {ord::microns_to_dbu $value}] top_width top_height
}
set track_count [expr {max(0, ($top_width - 1 - $offset) / $pitch + 1)}]
set closing {}

proc close_tracks {x1 y1 x2 y2 source} {
  global m7 wire half_wire offset pitch track_count closing
  set spacing [$m7 getSpacing [expr {max($x2 - $x1, $wire)}]]
  set low [expr {max(0, ($x1 - $spacing - $half_wire - $offset) / $pitch)}]
  set high [expr {min($track_count - 1, ($x2 + $spacing + $half_wire - $offset) / $pitch + 1)}]
  for {set index $low} {$index <= $high} {incr index} {
    set track [expr {$offset + $index * $pitch}]
    if {$x1 - ($track + $half_wire) < $spacing && ($track - $half_wire) - $x2 < $spacing} {
      dict lappend closing $index [list $y1 $y2 $source]
    }
  }
}

set m7_rectangles 0
if {[dict exists $top_lef obstructions M7]} {
  foreach rectangle [dict get $top_lef obstructions M7] {
    incr m7_rectangles
    close_tracks {*}[lmap value $rectangle {ord::microns_to_dbu $value}] "an obstruction"
  }
}
dict for {name pin} [dict get $top_lef pins] {
  foreach shape [dict get $pin shapes] {
    if {[lindex $shape 0] eq "M7"} {
      close_tracks {*}[lmap value [lrange $shape 1 end] {ord::microns_to_dbu $value}] "pin $name"
    }
  }
}

set reserved_open 0
set reserved_closed 0
set others_closed 0
set others_open 0
for {set index 0} {$index < $track_count} {incr index} {
  set x [format %.3f [ord::dbu_to_microns [expr {$offset + $index * $pitch}]]]
  set spans [expr {[dict exists $closing $index] ? [dict get $closing $index] : {}}]
  if {$index % 4 == 3} {
    if {[llength $spans]} {
      incr reserved_closed
      set source [lindex $spans 0 2]
      mismatch "tbin_top.lef: reserved M7 track at x $x um is covered by $source or lies within its spacing"
    } else {
      incr reserved_open
    }
    continue
  }

  # Merge the obstructions along the track
  set reach 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2 source
    if {$source eq "an obstruction" && $y1 <= $reach} {
      set reach [expr {max($reach, $y2)}]
    }
  }
  if {$reach >= $top_height} {
    incr others_closed
  } else {
    incr others_open
    mismatch "tbin_top.lef: M7 track at x $x um is not reserved and is left open from y\
      [format %.3f [ord::dbu_to_microns $reach]] um"
  }
}
puts "handoff_check: tbin_top M7, $m7_rectangles obstruction rectangles over $track_count tracks,\
  $reserved_open of [expr {$reserved_open + $reserved_closed}] reserved tracks open,\
  $others_closed of [expr {$others_closed + $others_open}] others closed"
if {!$track_count || !$reserved_open} {
  mismatch "tbin_top.lef: no reserved M7 track is open"
}

if {$mismatches} {
  puts "handoff_check: FAIL, $mismatches mismatches"
  exit 1
}
puts "handoff_check: PASS, views agree and the top reads the slice views that sign-off names"
