# The loads of close_buf as they are (gold), and with any value while close_valid is low (gate)

# Each activation SRAM is cut at its pins: read data become inputs shared by both sides, and
# address, data and enables become outputs, so the SRAM contents need no model.
read_slang -D SYNTHESIS -G MASKED=0 --top close_buf_loads --blackboxed-module fakeram7_64x256 rtl/mxu_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv rtl/mxu_sram_64x256.sv rtl/mxu_act_buf.sv rtl/mxu_ctrl.sv tb/formal/close_buf_loads.sv
hierarchy -top close_buf_loads
proc
memory
flatten
async2sync
expose -cut t:fakeram7_64x256 %x:+[rd_out] t:fakeram7_64x256 %d
expose t:fakeram7_64x256 %x:+[ce_in,we_in,addr_in,wd_in] t:fakeram7_64x256 %d
delete t:fakeram7_64x256
delete -port w:u_act_buf.u_sram_a*.rdata
opt_clean
rename close_buf_loads gold
design -stash gold

read_slang -D SYNTHESIS -G MASKED=1 --top close_buf_loads --blackboxed-module fakeram7_64x256 rtl/mxu_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_64x256.sv rtl/mxu_sram_64x256.sv rtl/mxu_act_buf.sv rtl/mxu_ctrl.sv tb/formal/close_buf_loads.sv
hierarchy -top close_buf_loads
proc
memory
flatten
async2sync
expose -cut t:fakeram7_64x256 %x:+[rd_out] t:fakeram7_64x256 %d
expose t:fakeram7_64x256 %x:+[ce_in,we_in,addr_in,wd_in] t:fakeram7_64x256 %d
delete t:fakeram7_64x256
delete -port w:u_act_buf.u_sram_a*.rdata
opt_clean
rename close_buf_loads gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Registers and wires are paired by name, so both sides start from the same state. The clock
# gate latches become registers on both sides alike, which keeps them paired. The nets
# that carry close_buf into the two units differ by design and are left unpaired.
equiv_make -blacklist tb/formal/close_buf_loads.blacklist gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
