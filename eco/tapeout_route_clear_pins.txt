# pins at which an ECO route stopped without an access point (DRT-1231): release 1.2's, then the
# release 1.3 route's. Their nets lose their wires and are routed again with the changed nets.
u_dest3.merge_entry\[4\]\[228\]$_DFFE_PP_/SI
u_source0.gen_queue\[2\].entry\[0\]\[188\]$_DFFE_PP_/SI
u_dest0.skid_tail\[246\]$_DFFE_PP_/SI
u_source2.skid_tail\[199\]$_DFFE_PP_/SI
