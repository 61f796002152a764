# Takes the early delays of the worst hold path's cells, its launch register among them, to a tenth
# with an instance derate, so that its data arrive too soon. Sourced by the hold check through
# HOC_BREAK, it prints the endpoint that the report must name.
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set endpoint [get_full_name [get_property $path endpoint]]
set slack [get_property $path slack]
set cells {}
foreach point [get_property $path points] {
  set cell [get_cells -quiet -of_objects [get_property $point pin]]
  if {$cell ne "" && [get_full_name $cell] ni [lmap c $cells {get_full_name $c}]} {
    lappend cells $cell
  }
}
# the capture register is the last cell on the path, and keeps its delays
set cells [lrange $cells 0 end-1]
if {![llength $cells]} {
  error "hold_broken: no cell on the path to $endpoint"
}
set_timing_derate -early -cell_delay 0.1 $cells
puts "hold_broken: $endpoint [format %.2f $slack] [llength $cells] cells"
