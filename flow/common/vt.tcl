# VT swaps on a routed database

namespace eval eco {}

# Swap the data cells of paths under the hold margin to RVT
# RVT is the slowest flavour, and flavours share footprint and pins, so no wire moves. A path with no data cell
# to slow, such as a scan connection from one register straight into the next, gets its launching register
# swapped instead.
proc eco::swap_vt_on_hold_paths {margin} {
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set path_ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $path_ends] == 0} break
    set round_swaps 0
    foreach path_end $path_ends {
      # Take the cells ahead of the capturing register, and the launching register apart
      set insts {}
      set launch ""
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst in $insts} continue
        if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]] && $launch eq "" && ![llength $insts]} {
          set launch $inst
          continue
        }
        lappend insts $inst
      }
      set data [lrange $insts 0 end-1]
      set candidates {}
      foreach inst $data {
        if {[regexp {_ASAP7_75t_(L|SL)$} [get_property $inst ref_name]]} {
          lappend candidates $inst
        }
      }
      if {![llength $candidates] && $launch ne ""} {
        set candidates [list $launch]
      }
      foreach inst $candidates {
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} continue
        set on_clock 0
        foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set on_clock 1
          }
        }
        if {$on_clock} continue
        puts "eco: [get_full_name $inst] $master to ${stem}R for hold at [get_full_name [get_property $path_end endpoint]]"
        replace_cell [get_full_name $inst] ${stem}R
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    puts "eco: hold VT round $round, [llength $path_ends] endpoints under [expr {$margin * 1000}] ps, $round_swaps cells to RVT"
    if {$round_swaps == 0} break
  }
  return $swapped
}
