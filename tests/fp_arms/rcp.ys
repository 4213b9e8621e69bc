reach:
read_slang --top fdp_fp_rcp --ignore-timing old/fdp_fp_rcp.sv old/fdp_fp_prefix_add.sv old/fdp_fp_booth_tree.sv old/fdp_fp_carry_tree.sv
prep -top fdp_fp_rcp
flatten

end:
