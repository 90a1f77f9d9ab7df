# ============================================================================
# eco_generic.tcl
# Generic gate netlist for comparing ECO revisions
# ============================================================================

# The same reading, coarse and fine synthesis and flop mapping as the
# release's synthesis script, stopped ahead of technology mapping. Two RTL
# revisions give the same gates wherever their logic is the same, which the
# mapped netlists do not: the mapper's choices move across the whole block.
yosys -import
source flow/lib/kit.tcl
source flow/sumbel_kou/setup.tcl

set cell_libs [kit::cell_liberty ss $settings(vt_base)]
set seq_lib   [lindex $cell_libs end]
foreach lib [concat $cell_libs [kit::macro_liberty $settings(macros)]] {
    read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach pattern [concat $settings(dont_use) $settings(synth_dont_use)] {
    lappend dont_use_args -dont_use $pattern
}

set rtl_files $::env(RTL_FILES)
set include_dirs [lsort -unique [lmap path $rtl_files {file dirname $path}]]
foreach path $rtl_files {
    read_verilog -defer -sv {*}[lmap dir $include_dirs {string cat -I $dir}] $path
}
hierarchy -check -top $settings(name) -chparam WINDOW_DEPTH $settings(window_depth)

synth -top $settings(name) -flatten -run :fine
synth -top $settings(name) -run fine: -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
opt_clean -purge

write_verilog -noattr -noexpr -nohex -nodec $::env(GENERIC_NETLIST)
