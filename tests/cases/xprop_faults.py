#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xprop_faults.py : top netlist with floating inputs on two outputs
# -----------------------------------------------------------------------------
# Usage: xprop_faults.py GOOD BAD_NETLIST [OPENROAD], GOOD a netlist or a
# database. The cells that drive mc_out_valid and rp_ack lose one input
# each, so both ports go unknown.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist as nl

good, bad = sys.argv[1], sys.argv[2]
if good.endswith(".odb"):
    openroad = sys.argv[3] if len(sys.argv) > 3 else "openroad -no_init -no_splash -exit -threads 1"
    good, _ = nl.dump_database(good, os.path.join(os.path.dirname(os.path.abspath(bad)), "good"), openroad)
module = list(nl.read_verilog(good).values())[0]
_, models = nl.kit_models()

for port in ("mc_out_valid", "rp_ack"):
    driver = None
    for instance in module.instances:
        model = nl.model_name(instance.master, models)
        outputs = models.get(model, set())
        if any(instance.pins.get(pin) == [port] for pin in outputs):
            driver = instance
    if driver is None:
        sys.exit(f"Error: no cell drives {port}")
    model = nl.model_name(driver.master, models)
    pin = sorted(pin for pin in driver.pins if pin not in models[model])[0]
    driver.pins[pin] = [f"fault_open_{port}"]
    print(f"xprop_faults: {driver.name.lstrip(chr(92))}/{pin} ({driver.master}) left open, {port} floats")

nl.write_verilog(module, bad, extra_wires=[f"fault_open_{port}" for port in ("mc_out_valid", "rp_ack")])
