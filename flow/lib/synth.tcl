# Synthesis of one level with Yosys; LEVEL names the level's folder

yosys -import
set level $::env(LEVEL)
source flow/lib/platform.tcl
source flow/$level/setup.tcl
set out build/$level

# Cell and macro boxes
set cell_libs [cell_libraries SS $vt_flavours]
foreach file $cell_libs {
    read_liberty -lib -overwrite $file
}
foreach name $macro_masters {
    read_liberty -lib -overwrite [macro_library $name]
}

# Elaboration
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach name $hardened_blocks {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
# Adders become Kogge-Stone carry trees and multipliers Booth-encoded arrays.
# The kit's full and half adders are left out, because they give slower
# arithmetic at this size on ASAP7.
set synth_args [list -top $design -noabc -booth -extra-map +/choices/kogge-stone.v]
if {$synth_flatten} {
    lappend synth_args -flatten
}
synth {*}$synth_args
opt -purge

# Flip-flops take the name of the register they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Registers
dfflibmap -liberty [sequential_library SS [lindex $vt_flavours 0]] {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt
setundef -zero

# Logic mapping
# ABC maps for delay at the clock period over all three Vt flavours, with the
# flow's speed script, which also buffers and sizes. The load is four BUFx2
# inputs.
set abc_dont_use [concat $dont_use_cells {SDF* ICG* DFF* DHL* DLL*}]
set constraints_file $out/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $port_driver_cell"
puts $channel "set_load 3.9"
close $channel
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraints_file -D $clock_period]
foreach file $cell_libs {
    lappend abc_args -liberty $file
}
foreach cell $abc_dont_use {
    lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Netlist and cell count
tee -o $out/synth_stat.txt stat {*}[concat {*}[lmap file $cell_libs {list -liberty $file}]]
write_verilog -noexpr -nohex -nodec -noattr $out/synth.v

# Hardened blocks are instantiated without parameters, which OpenROAD's
# netlist reader does not take, since they are fixed in the block's own views.
if {[llength $hardened_blocks]} {
    set channel [open $out/synth.v]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set block ""
    foreach line $lines {
        if {$block eq "" && [regexp {^(\s*)(\S+) #\($} $line -> indent name] && $name in $hardened_blocks} {
            set block "$indent$name"
        } elseif {$block ne ""} {
            if {[regexp {^\s*\) (\S+) \($} $line -> instance]} {
                lappend kept "$block $instance ("
                set block ""
            }
        } else {
            lappend kept $line
        }
    }
    set channel [open $out/synth.v w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}
