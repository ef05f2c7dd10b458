# A written mode constraint file that still sources a file of this machine: the
# views recipe must reject it.
create_clock -name clk_pix -period 8.6950 [get_ports {clk_pix}]
source /opt/signoff/sdc.tcl
