# Synthesis

yosys -import
source flow/config.tcl

# Read the file list
set design [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design.get("inc") or []))
print(" ".join(design.get("defines") or []))
} $design_json]
lassign [split $design "\n"] files includes defines
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach dir $includes { lappend slang_args -I$dir }
foreach define $defines { lappend slang_args -D$define }

# Read cells and macros as black boxes
set libs [concat [cell_libs SS $synth_vts] $macro_libs]
foreach lib $libs { read_liberty -lib $lib }

# Elaborate with the default parameters
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

design -save elaborated

# Argument lists for mapping
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set abc_dont_use_args {}
foreach pattern $synth_dont_use { lappend abc_dont_use_args -dont_use $pattern }
set seq_lib [lindex [cell_libs SS LVT] end]
set constraints $flow_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# Synthesize and map the design as it stands: flat, or with the units kept
proc map_design {} {
  # Generic synthesis; carries by a Han-Carlson tree, since the counters and address adders are up to 64 bits
  synth -top $::top -noabc -extra-map +/choices/han-carlson.v
  opt_clean -purge

  # Name flops after the registers they hold
  splitnets
  yosys rename -wire t:*DFF*

  # Map flops to the one flop cell; its scan twin replaces it in placement
  dfflibmap -liberty $::seq_lib -dont_use DFFHQNx2* -dont_use DFFHQNx3* {*}$::dont_use_args
  opt -purge

  # Map logic for the clock period
  abc -D $::clock_period_ps -constr $::constraints {*}$::lib_args {*}$::dont_use_args {*}$::abc_dont_use_args
  setundef -zero
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell {*}$::tie_high -locell {*}$::tie_low
}

# Cells by unit: map with two levels of hierarchy kept, the units, and flatten below them
set units {}
foreach unit [tee -q -s result.string select -list-mod $top/c:* %M] {
  lappend units $unit
  lappend units {*}[tee -q -s result.string select -list-mod $unit/c:* %M]
}
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }
flatten
map_design
tee -q -o $flow_dir/1_synth_units.json stat -json -top $top {*}$lib_args
exec python3 scripts/report_units.py $flow_dir/1_synth_units.json {*}$macro_libs > $report_dir/1_synth_units.txt

# The netlist: flat, so that ABC optimizes across the units
design -load elaborated
flatten
map_design
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
