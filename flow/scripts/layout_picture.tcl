# Picture of the routed block, signal wires without the supply grid

read_db $::env(RESULTS_DIR)/$::env(PICTURE_STEM).odb
file mkdir $::env(BREHAT_REPORTS)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(BREHAT_REPORTS)/layout.png
