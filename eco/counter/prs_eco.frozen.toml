# Frozen table of the release 1.1 ECO, included by signoff/prs_eco.toml.
# Written by scripts/eco_frozen.py from the list of 1.0 cells that the ECO
# stage removed (build/flow/12_eco_counter_removed.txt); make eco_frozen
# writes it again.
[frozen]
start = "$layout_dir/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "The new counter's flops, its clock gate and the gate's leaf buffers join the clock tree. The cells named one by one fed only the read data and the address decode that the change replaced, and were removed as dead once their loads had moved to the new logic."
except = [
    "u_csr.counter[5].*", "u_csr.events[5]*", "u_out_fifo.count_no_match*", "eco_counter_clkbuf_*", "_129783_", "_129784_",
    "_129785_", "_129922_", "_129932_",
]
