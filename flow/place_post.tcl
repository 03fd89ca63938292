# buffers that placement repair added join the supply nets
global_connect
