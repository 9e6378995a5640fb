# the flow's figures with M6 resistance 10% high
lassign [est::dblayer_wire_rc [[ord::get_db_tech] findLayer M6]] resistance capacitance
set_layer_rc -layer M6 -resistance [expr {1.1 * $resistance * 1e-9}] -capacitance [expr {$capacitance * 1e9}]
