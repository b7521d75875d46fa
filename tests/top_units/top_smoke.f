-y rtl/top
-y rtl/port
-y rtl/common
-y sim/macros
-y sim/cells
+libext+.sv
tests/top_units/tb_top_smoke.sv
