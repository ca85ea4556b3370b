# Repair buffers from placement join the supply nets here, not only at the final report
global_connect
