# port and repair buffers join no supply net until the stored global connections are applied again
global_connect
