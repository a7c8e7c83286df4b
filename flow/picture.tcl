set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach file [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    if {![string match *SRAM* $file]} {
        read_lef $file
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(FLOW_INPUT_DEF)

# The supply straps and their M9 pins would cover the cells: they are dropped from this session's copy before the
# picture is taken.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    [$block findNet $net] destroySWires
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
# Microns per pixel: 0.25 for inspection, 0.6 for the small picture in the documents.
set resolution 0.25
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
    set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(FLOW_PICTURE)
