# Request pipeline unit synthesis
# Mapping as in the block flow: LVT and RVT cells at SS, one flop cell, the same barred cells.
yosys -import
set build build/pipe
set cell_libs [lsort [glob [pwd]/$build/lib/asap7sc7p5t_*.lib]]
set macro_libs [lsort [glob [pwd]/$build/lib/fakeram*.lib]]

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] { read_liberty -lib $lib }

# Read the unit, keeping the tag array and the data store apart for the count
read_slang --top vi_req_pipe --keep-hierarchy --ignore-assertions \
  rtl/vi_req_pipe.sv rtl/vi_tag.sv rtl/vi_data.sv \
  rtl/vi_sram_128x64.sv rtl/vi_sram_256x128.sv rtl/vi_clock_gate.sv
hierarchy -check -top vi_req_pipe
setattr -mod -set keep_hierarchy 1 vi_tag* vi_data*
flatten
synth -top vi_req_pipe -noabc
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*

# Map flops to the one flop cell
set dont_use {*xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7* SDFL*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lsearch -inline $cell_libs *SEQ_LVT*] -dont_use DFFHQNx2* -dont_use DFFHQNx3* {*}$dont_use_args
opt -purge

# Map logic for the clock period
set file [open $build/abc.constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set lib_args {}
foreach lib $cell_libs { lappend lib_args -liberty $lib }
abc -D 943.4 -constr $build/abc.constr {*}$lib_args {*}$dont_use_args -dont_use HB*_ASAP7*
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Count by unit, then write the flat netlist
foreach lib $macro_libs { lappend lib_args -liberty $lib }
tee -o $build/pipe_units.txt stat -top vi_req_pipe {*}$lib_args
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $build/pipe_check.txt check -assert -mapped
tee -o $build/pipe_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/pipe_synth.v
