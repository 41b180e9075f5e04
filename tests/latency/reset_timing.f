rtl/common/tfm_pkg.sv
-y rtl/common
-y rtl/macros
-y rtl/slice
-y rtl/top
+libext+.sv
tb/models/icg_cell.sv
tests/latency/reset_timing_tb.sv
