# buffers from repair and legalization come without supply connections
global_connect
