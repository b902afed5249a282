# cells added by placement repair join the supply nets
global_connect
