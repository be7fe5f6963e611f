read_verilog eco/tei_logic.v
synth -flatten -top tei_logic
abc -liberty build/tei/flow/tei_logic.lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2
opt_clean
stat -liberty build/tei/flow/tei_logic.lib
write_verilog -noattr -noexpr build/tei/flow/tei_logic_mapped.v
