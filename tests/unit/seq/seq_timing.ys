# Synthesis of the sequencer with its children to ASAP7 LVT and RVT cells at the slow corner
# Run from tests/unit/seq (make timing), which copies the libraries into the build folder.

# Counter-cache macro and clock gate as black boxes
read_liberty -lib ../../../build/seq/lib/fakeram7_64x256.lib
read_liberty -lib ../../../build/seq/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Sources; the assertions are for simulation only
read_slang ../../../rtl/vi_sbox_pkg.sv ../../../rtl/vi_sbox_front.sv ../../../rtl/vi_sbox_back.sv \
  ../../../rtl/vi_sbox.sv ../../../rtl/vi_aes_key.sv ../../../rtl/vi_aes_round.sv ../../../rtl/vi_aes.sv \
  ../../../rtl/vi_ghash64.sv ../../../rtl/vi_clock_gate.sv ../../../rtl/vi_sram_64x256.sv \
  ../../../rtl/vi_ctr_cache.sv ../../../rtl/vi_axi_m.sv ../../../rtl/vi_seq_crypto.sv ../../../rtl/vi_seq.sv \
  --top vi_seq
chformal -remove
synth -top vi_seq -flatten

# Name each flop after its register, so the timing script finds groups by name
splitcells
rename -wire

# Flops: DFFHQNx1 only; the flow swaps them to scan flops later
dfflibmap \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -dont_use *ASR* -dont_use DFFL* -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*

# Logic: delay target 550 ps, with buffering for fanout (abc.constr: BUFx2 driver, 3.9 fF load)
abc -D 550 -constr ../../../build/seq/abc.constr \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o ../../../build/seq/vi_seq_stat.txt stat \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../../build/seq/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -liberty ../../../build/seq/lib/fakeram7_64x256.lib
write_verilog -noattr ../../../build/seq/vi_seq.v
