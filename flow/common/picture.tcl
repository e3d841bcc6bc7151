# Picture of a routed partition, with the supply grid and clock nets but without signal wires

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(INPUT_DEF)
save_image -resolution 0.4 -display_option {Nets/Signal false} $::env(OUTPUT)
