set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef [file join [file dirname [info script]] case_macros.lef]
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
