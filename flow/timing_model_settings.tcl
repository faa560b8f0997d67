# Corners of the timing views

source flow/settings.tcl

# The flow repairs at the slow and fast corners only. The views add the
# kit's typical corner, extracted at nominal capacitance.
set view_corners {slow typ fast}
set corner_libs(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set view_capacitance [dict merge $corner_capacitance {typ 1.0}]
