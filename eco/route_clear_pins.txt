# pins at which the ECO route stopped without an access point (DRT-1231); their nets lose their
# wires and are routed again with the changed nets
u_dest3.merge_entry\[4\]\[228\]$_DFFE_PP_/SI
