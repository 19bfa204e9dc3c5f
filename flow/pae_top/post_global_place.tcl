# buffers from timing-driven placement come without supply connections
global_connect
