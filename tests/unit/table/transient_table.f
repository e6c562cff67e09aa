rtl/transient_table.sv
tests/unit/table/tb_transient_table.sv
