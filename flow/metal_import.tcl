# The spliced DEF of a metal-only change read as a database, for the stages that start from one
source $::env(LAYOUT_HOOKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_extra_rules $::env(RULE_LEF)
read_def $::env(METAL_DEF)
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
