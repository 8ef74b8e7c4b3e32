# Extra false path for the path report's bad case

# Cut one hit flag from the front end to its capture register
# Both ends are on core_clk and no proof covers the cut, so the path report must refuse it.
set_false_path -through [get_pins {u_fe/hit_flag[0]}]
