# Bad case for scripts/check_liberty.py: a timer script without its list of Liberty files
read_liberty "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
