+incdir+rtl
+libext+.sv
-y rtl
-y tb/macros
rtl/lrm_pkg.sv
tb/lrm_tb_pkg.sv
tb/lrm_tb_handshake.sv
tb/lrm_tb_stream.sv
tb/lrm_tb_memory.sv
tb/lrm_tb_tokens.sv
tb/lrm_tb.sv
