# Picture of a placed partition from its DEF (PICTURE_DEF) into PICTURE_PNG
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef $platform/fakeregfile_*.lef] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# An offscreen view has no window size of its own, so the width is given.
save_image -width 2400 $::env(PICTURE_PNG)
