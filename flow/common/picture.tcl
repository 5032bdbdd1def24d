# Layout picture

set kit_dir [file normalize $::env(KIT_DIR)]
set level $::env(LEVEL)
set results_dir [file normalize $::env(RESULTS_DIR)]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set picture_name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $stage}]

# Read the views and the stage's DEF
read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28} {
  read_lef [file join $kit_dir lef $name.lef]
}
if {$level eq "ibw_top"} {
  read_lef [file join [file normalize $::env(BANK_DIR)] abstract.lef]
}
read_def [file join $results_dir $stage.def]

# Draw cells, macros and pins; leave out the supply grid and the rails
save_image -width [expr {$level eq "ibw_top" ? 2400 : 1000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file join $results_dir $picture_name.png]
puts "picture: [file join $results_dir $picture_name.png]"
