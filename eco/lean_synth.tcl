yosys -import
read_verilog -sv $::env(LEAN_RTL)
hierarchy -top mcs_spread_lean
synth -flatten -top mcs_spread_lean

# spare cell types only
# Enables and resets become logic, because the spare flops have neither. Flops are mapped
# first, so that ABC takes in the inverter behind each QN.
dfflegalize -cell {$_DFF_P_} x
splitnets
yosys rename -wire {t:$_DFF_P_}
techmap -map $::env(LEAN_CELLS)
abc -g NAND,NOR,XOR,XNOR,AOI3,OAI3,AOI4
opt_clean -purge
techmap -D GATES -map $::env(LEAN_CELLS)
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $::env(LEAN_STAT) stat
write_verilog -noattr -noexpr $::env(LEAN_NETLIST)
