# Synthesis of the crypto units, each alone, to ASAP7 LVT and RVT cells at the slow corner
# Run from tests/unit (make timing), which gunzips the libraries into the build folder.

# Cell libraries as black boxes, for the clock gate
read_liberty -lib ../../build/crypto/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
design -save cells

# AES engine
design -load cells
read_slang ../../rtl/vi_sbox_pkg.sv ../../rtl/vi_sbox_front.sv ../../rtl/vi_sbox_back.sv ../../rtl/vi_aes_key.sv ../../rtl/vi_aes_round.sv ../../rtl/vi_aes.sv ../../rtl/vi_clock_gate.sv --top vi_aes
synth -top vi_aes -flatten

# Name each flop after its register, so the timing script finds stages by name
splitcells
rename -wire

# Flops: DFFHQNx1 only; the flow swaps them to scan flops later
dfflibmap \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -dont_use *ASR* -dont_use DFFL* -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*

# Logic: delay target 550 ps, with buffering for fanout (abc.constr: BUFx2 driver, 3.9 fF load)
abc -D 550 -constr ../../build/crypto/abc.constr \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o ../../build/crypto/vi_aes_stat.txt stat \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
write_verilog -noattr ../../build/crypto/vi_aes.v

# Hash
design -load cells
read_slang ../../rtl/vi_ghash64.sv ../../rtl/vi_clock_gate.sv --top vi_ghash64
synth -top vi_ghash64 -flatten

# Name each flop after its register, so the timing script finds stages by name
splitcells
rename -wire

# Flops: DFFHQNx1 only; the flow swaps them to scan flops later
dfflibmap \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -dont_use *ASR* -dont_use DFFL* -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*

# Logic: delay target 550 ps, with buffering for fanout (abc.constr: BUFx2 driver, 3.9 fF load)
abc -D 550 -constr ../../build/crypto/abc.constr \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o ../../build/crypto/vi_ghash64_stat.txt stat \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  -liberty ../../build/crypto/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
write_verilog -noattr ../../build/crypto/vi_ghash64.v
