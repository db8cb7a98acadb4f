rtl/chitral_pkg.sv
rtl/chain_coef_pkg.sv
