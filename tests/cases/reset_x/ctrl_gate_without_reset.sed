# -----------------------------------------------------------------------------
# ctrl_gate_without_reset.sed : CTRL clock gate closed during reset
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce_config.sv. The CTRL gate then opens
# only on a register write, so CTRL.enable keeps its unknown start value
# through reset and req_ready turns unknown once the sweep ends.
/u_ctrl_gate (/,/);/s/(ctrl_write | reset)/(ctrl_write)/
