rtl/common/tfm_pkg.sv
-y rtl/common
-y rtl/macros
-y rtl/slice
-y rtl/top
+libext+.sv
tb/models/icg_cell.sv
tests/latency/host_latency_tb.sv
