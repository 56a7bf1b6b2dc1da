# Kit, libraries and analysis

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_64x256.lef \
    $platform_dir/lef/fakeram7_64x28.lef]

# Liberty by corner: SS for setup, FF for hold, TT for the typical view.
# The SRAMs have a single typical view, which serves all three.
foreach {corner tag} {slow SS typical TT fast FF} {
    set ${corner}_libs {}
    foreach vt {RVT LVT SLVT} {
        lappend ${corner}_libs \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend ${corner}_libs \
        $platform_dir/lib/NLDM/fakeram7_64x256.lib \
        $platform_dir/lib/NLDM/fakeram7_64x28.lib
}

set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICGx*DC_ASAP7*}

# Signals stay on M7 and below, and M8 and M9 carry the grid alone
set signal_layers M2-M7
set clock_layers M5-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# The platform gives M8 and M9 no resistance.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
