# Synthesis
yosys -import

set root [pwd]
set block $::env(BLOCK)
set out $::env(OUT)
source $root/flow/libs.tcl
source $root/flow/$block/setup.tcl

# Unpack the slow corner for ABC, which reads no compressed Liberty
file mkdir $out/lib
set liberty_files {}
foreach lib [stdcell_libs SS] {
    set plain $out/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $out/lib/[file tail $lib]
    }
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $plain
    } else {
        file copy -force $lib $plain
    }
    lappend liberty_files $plain
}

# Read cells and macros as black boxes
foreach lib $liberty_files {
    read_liberty -lib $lib
}
foreach master $project_macros {
    read_liberty -lib $lib_dir/$master.lib
}

# Elaborate
set slang_args [list --top $design --ignore-assertions --compat=vcs -D SYNTHESIS]
foreach name [concat $project_macros $hard_blocks] {
    lappend slang_args --blackboxed-module $name
}
dict for {name value} $parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Run the coarse steps of synth
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt

# Collect memories as synth's memory pass does, but without opt_mem and
# without widening words. Both renumber the bits of a register array (a
# dropped constant bit, two words joined into one), and signoff's rtl check
# then pairs those flops with the wrong bits of the RTL.
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
memory_dff
opt_clean
memory_share -nowiden
opt_clean
memory_collect
opt_clean

# Map generic logic without the kit's adder cells
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine: -extra-map $kogge_stone
renames -wire
opt -purge

# Map flops to the first flavour, never to DFFHQx4
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set seq_lib [lindex [lsearch -all -inline $liberty_files *SEQ_LVT*] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $liberty_files {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $abc_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/1_synth.v

# Drop parameter values from hardened block instances. The reader writes
# every default value even where the RTL overrides none, and the netlist
# readers of the layout tools refuse parameters on a block from a LEF view.
if {[llength $hard_blocks]} {
    set handle [open $out/1_synth.v]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set skipping 0
    foreach line $lines {
        if {[regexp {^(\s*)(\S+) #\($} $line -> indent cell] && $cell in $hard_blocks} {
            set skipping 1
            lappend kept "$indent$cell"
        } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> instance]} {
            set skipping 0
            lappend kept "$indent$instance ("
        } elseif {!$skipping} {
            lappend kept $line
        }
    }
    set handle [open $out/1_synth.v w]
    puts -nonewline $handle [join $kept \n]
    close $handle
}
