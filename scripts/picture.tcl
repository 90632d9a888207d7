# Picture of a level's DEF (PICTURE_DEF) as PNG (PICTURE_PNG)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_PNG)
