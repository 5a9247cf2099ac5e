# synthesis
export VERILOG_FILES = $(PORT_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PORT_ROOT)/constraints/htb_port_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

