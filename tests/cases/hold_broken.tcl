# Sets the wire delay to the clock pin of the capture register of the worst hold path to 30 ps
# (times are in ps, as the kit's Liberty gives them), sourced by the hold check through HOC_BREAK.
# It prints the endpoint that the report must name.
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set endpoint [get_property $path endpoint]
set register [get_cells -of_objects $endpoint]
set clock_pin ""
foreach pin [get_pins -of_objects $register] {
  if {[get_property $pin is_clock]} {
    set clock_pin $pin
  }
}
if {$clock_pin eq ""} {
  error "hold_broken: no clock pin on [get_full_name $register]"
}
set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
set_annotated_delay -net -from $driver -to $clock_pin 30
puts "hold_broken: [get_full_name $endpoint] [format %.2f [get_property $path slack]]"
