# Pictures of a level from its DEF: the layout, and the routing congestion
# (placed level) or the clock nets alone (routed level)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set reports $::env(REPORTS_DIR)
set name $::env(PICTURE_NAME)
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/$name.png

if {$name eq "place"} {
  # Congestion map from a global route of the DEF
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -allow_congestion
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/* false} -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/place_congestion.png
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/* false} -display_option {Nets/Clock true} \
    $reports/${name}_clock.png
}
