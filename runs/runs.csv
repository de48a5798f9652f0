run,level,netlist,flow,stage,wns_func_ns,wns_shift_ns,wns_capture_ns,wns_mbist_ns,tns_worst_ns,hold_ns,overflow,drc,area_um2,record
stub,dre_stripe,port stub with five SRAMs,func repair,placed,0.67,not run,not run,not run,0.000,-0.43,0.151,not run,489437,dre_stripe_floorplan.rst
stripe_1,dre_stripe,first RTL,func repair,placed,0.935,0.422,43.930,0.935,0.000,-0.349,0.099,not run,835363,scan_modes.rst
top_1,dre_top,adapted top RTL,func repair,placed,0.984,-4.063,-0.505,0.984,-1191.072,0.196,0.098,not run,6705848,scan_modes.rst
stripe_2,dre_stripe,first RTL,four-mode repair,placed,0.933,2.461,43.928,0.933,0.000,-0.469,0.099,not run,835810,scan_modes.rst
top_2,dre_top,adapted top RTL,four-mode repair,placed,1.060,1.751,1.751,1.060,0.000,0.196,0.099,not run,6702981,dre_top_video_edge.rst
