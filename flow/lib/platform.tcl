# ASAP7 files and cell choices, read by both Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir build/kit

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Vt flavours, first one for flip-flops, clock gates and the clock tree
set vt_flavours {R L SL}

set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Unzipped copies made by make under build/kit
proc cell_libraries {corner flavours} {
    set files {}
    foreach vt $flavours {
        foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $::kit_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${issue}.lib
        }
    }
    return $files
}

proc sequential_library {corner vt} {
    return $::kit_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# SRAM macros, typical view only
set macro_masters {fakeram_256x128 fakeregfile_128x64}
proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
proc macro_library {name} { return $::platform_dir/lib/NLDM/$name.lib }

# The platform's thin cells crowd the pins. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Flip-flops and clock gates stay RVT through repair
set sequential_fast_cells {}
foreach vt [lrange $vt_flavours 1 end] {
    foreach family {DFF* SDF* ICG* DHL* DLL*} {
        lappend sequential_fast_cells ${family}_ASAP7_75t_$vt
    }
}

set tie_low_cell TIELOx1_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set port_driver_cell BUFx2_ASAP7_75t_R
set scan_flop_cell SDFHx1_ASAP7_75t_R
