rtl/secded_encode.sv
rtl/secded_decode.sv
tests/unit/table/tb_secded.sv
