# laypnr: design repair that buffers the nets of case-held ports too
# scan_en is held at 0 in the functional mode, and -case_ports gives it its
# buffer tree all the same.

repair_design -case_ports
