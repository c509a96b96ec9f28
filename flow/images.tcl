set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
read_db $build_dir/4_place.odb

# PLACEMENT PICTURES
# Cells, macros and pins alone, then with the power grid.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/4_place.png
save_image -width 1600 -display_option {Nets/Power true} -display_option {Nets/Ground true} $build_dir/4_place_grid.png
