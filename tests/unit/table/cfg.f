rtl/archerfish_pkg.sv
rtl/reset_sync.sv
rtl/cfg_axi.sv
rtl/cfg_regs.sv
tests/unit/table/tb_cfg.sv
