# The clock leaf of one request register built from a delay cell
set path      [lindex [find_timing_paths -from [get_ports {req_data[40]}] -path_delay max] 0]
set register  [[$path pin] instance]
set clock_pin [$register find_pin CLK]
set driver    [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
set leaf      [sta::sta_to_db_inst [$driver instance]]
$leaf swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "case: [$leaf getName] now [[$leaf getMaster] getName], driving [get_full_name $clock_pin]"
