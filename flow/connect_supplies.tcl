# cells added by placement and repair take their supplies from the stored connection rules
global_connect
