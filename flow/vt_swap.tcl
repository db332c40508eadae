# The ECO's repair judges the nets that it changes without their wires, and
# r17's top met setup at the ECO's own timing but read -19.0 ps at SS once
# extracted (a skid read pointer's path through a buffer whose net the ECO
# had routed again). Each L cell on a path under the margin is exchanged
# for its SL twin, whose layout differs from it only in the threshold
# implants (every L and SL cell of the kit's LEFs), so the wires stand. A
# cell is left where the hold slack at its output is under the floor. The
# resizer drops the extracted parasitics of a swapped cell's nets, and the
# session then read a worst slack of -1,460 ps in r18 that the extraction did
# not confirm, so each round reads the wires again.
proc vt_swap_setup {corner margin hold_floor rounds spef corners reread} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $margin \
        -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
      }
    }
    set count 0
    dict for {name pin_name} $cells {
      set cell [get_cells $name]
      if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} continue
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin eq "" || [get_property [get_pins $pin_name] slack_min] < $hold_floor} continue
      replace_cell $cell [lindex $twin 0]
      incr count
    }
    puts "threshold swaps, round $round: [dict size $cells] cells on paths under the margin, $count swapped"
    if {$count == 0} break
    incr swapped $count
    foreach spef_corner $corners {
      read_spef -corner $spef_corner $spef
    }
    eval $reread
  }
  return $swapped
}
