reach:
read_slang --top fdp_fp_add --ignore-timing old/fdp_fp_add.sv old/fdp_fp_prefix_add.sv old/fdp_fp_lzc.sv
prep -top fdp_fp_add
flatten

equiv:
design -reset
read_slang --top fdp_fp_add --ignore-timing old/fdp_fp_add.sv old/fdp_fp_prefix_add.sv old/fdp_fp_lzc.sv
prep -top fdp_fp_add
flatten
rename fdp_fp_add old
design -stash old
read_slang --top fdp_fp_add --ignore-timing new/fdp_fp_add.sv new/fdp_fp_prefix_add.sv new/fdp_fp_lzc.sv
prep -top fdp_fp_add
flatten
rename fdp_fp_add new
design -stash new
design -copy-from old -as old old
design -copy-from new -as new new
miter -equiv -flatten -make_outputs old new miter
hierarchy -top miter
opt -fast

end:
