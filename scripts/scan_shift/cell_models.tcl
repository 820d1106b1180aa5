# ----------------------------------------------------------------------
# cell_models.tcl    Standard-cell models written from the Liberty file
# ----------------------------------------------------------------------

# Flops come out as nonblocking assignments, so a shift stays in step
# behind any depth of clock buffers.
yosys read_liberty -ignore_miss_func $::env(CELL_LIBERTY)
yosys write_verilog -noattr $::env(CELL_MODELS)
