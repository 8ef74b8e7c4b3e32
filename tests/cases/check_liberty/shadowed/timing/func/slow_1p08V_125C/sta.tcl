# Bad case for scripts/check_liberty.py: the kit's pad Liberty at a 1.5 V core supply read beside that at the corner's core supply
set ::so::libs [list "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p35V_3p0V_125C.lib"]
