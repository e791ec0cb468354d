`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/sim/ecp5/MULT18X18D.v"
lint_off -rule DECLFILENAME -file "*/sim/ecp5/MULT18X18D.v"
lint_off -rule WIDTHEXPAND -file "*/sim/ecp5/MULT18X18D.v"
lint_off -rule UNUSEDPARAM -file "*/rtl/pkg/dl_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/array/precode.sv" -match "*'current'\[14\]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/array/precode.sv" -match "*'lane'\[4:3\]*"
lint_off -rule UNUSEDPARAM -file "*/sim/ecp5/MULT18X18D.v"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/array/mult18.sv"
lint_off -rule PINMISSING -file "*/rtl/array/mult18.sv"
lint_off -rule SYNCASYNCNET -file "*/rtl/array/mult18.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/array/scale_sat.sv" -match "*'shifted'\[34:16\]*"
