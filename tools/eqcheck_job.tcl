# -----------------------------------------------------------------------------
# eqcheck_job.tcl : eqcheck job for the placed netlist
# -----------------------------------------------------------------------------

# Thread count and libraries. Paths in the job count from the check's folder.
set threads   [lindex $argv 0]
set libraries [lrange $argv 1 end]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: 'rce'"
puts "verilog_design2_top: 'rce'"
puts "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['clk'\]"
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "threads: $threads"
puts "budget_wall_s: 1800"
puts "report_json: report.json"
puts "log_file: work/eqcheck.log"
