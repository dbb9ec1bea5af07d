import os
import re
import shutil
import sys

BLOCKS = ("tmu_bank", "tmu_top")
FILES = ("final.odb", "final.v", "final.spef", "cts.odb")


def inputs_copy(base, target):
    """Links to every input of base, to be replaced one at a time."""
    if os.path.exists(target):
        shutil.rmtree(target)
    for block in BLOCKS:
        os.makedirs(os.path.join(target, block))
        for name in FILES:
            source = os.path.abspath(os.path.join(base, block, name))
            if os.path.exists(source):
                os.symlink(source, os.path.join(target, block, name))


def replace(path, text):
    if os.path.islink(path):
        os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def constraints_copy(target, edit):
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir("constraints"):
        with open(os.path.join("constraints", name)) as handle:
            text = handle.read()
        if name.startswith("tmu_top."):
            text = edit(text)
        with open(os.path.join(target, name), "w") as handle:
            handle.write(text)


def cut_period(target):
    def edit(text):
        return text.replace("-name core_clk -period 1250 -waveform {0 625}", "-name core_clk -period 400 -waveform {0 200}") \
            .replace("-name scan_clk -period 10000 -waveform {0 5000}", "-name scan_clk -period 400 -waveform {0 200}")
    constraints_copy(target, edit)


def hold_margin(target):
    def edit(text):
        return re.sub(r"set_clock_uncertainty -hold 10 ", "set_clock_uncertainty -hold 400 ", text)
    constraints_copy(target, edit)


def bank_instance(text, index):
    match = re.search(r"^\s*tmu_bank \\g_bank\[%d\]\.u_bank\s+\((.*?)\);\n" % index, text, re.M | re.S)
    if not match:
        raise SystemExit(f"no tmu_bank instance g_bank[{index}] in the netlist")
    return match


def drop_bank(base, target):
    inputs_copy(base, target)
    path = os.path.join(target, "tmu_top", "final.v")
    with open(path) as handle:
        text = handle.read()
    match = bank_instance(text, len(re.findall(r"^\s*tmu_bank ", text, re.M)) - 1)
    replace(path, text[:match.start()] + text[match.end():])


def clock_delay(base, target, stages=8):
    inputs_copy(base, target)
    path = os.path.join(target, "tmu_top", "final.v")
    with open(path) as handle:
        text = handle.read()
    match = bank_instance(text, 0)
    body = match.group(0)
    clock = re.search(r"\.core_clk\(([^)]*)\)", body)
    net = clock.group(1).strip()
    chain = []
    wires = []
    previous = net
    for stage in range(stages):
        output = f"clock_fault_{stage}"
        wires.append(f"  wire {output};\n")
        chain.append(f"  BUFx2_ASAP7_75t_R clock_fault_buffer_{stage} (.A({previous}), .Y({output}));\n")
        previous = output
    body = body.replace(clock.group(0), f".core_clk({previous})")
    text = text[:match.start()] + "".join(wires) + "".join(chain) + body + text[match.end():]
    replace(path, text)


def truncate(base, target, block, name):
    inputs_copy(base, target)
    path = os.path.join(target, block, name)
    with open(os.path.join(base, block, name), "rb") as handle:
        head = handle.read(1 << 20)
    os.remove(path)
    with open(path, "wb") as handle:
        handle.write(head)


def empty_spef(base, target, block):
    inputs_copy(base, target)
    path = os.path.join(target, block, "final.spef")
    header = []
    with open(os.path.join(base, block, "final.spef")) as handle:
        for line in handle:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            header.append(line)
    replace(path, "".join(header))


def remove(base, target, block, name):
    inputs_copy(base, target)
    os.remove(os.path.join(target, block, name))


if __name__ == "__main__":
    action, *arguments = sys.argv[1:]
    {"inputs": inputs_copy, "cut_period": cut_period, "hold_margin": hold_margin, "drop_bank": drop_bank,
     "clock_delay": clock_delay, "truncate": truncate, "empty_spef": empty_spef,
     "remove": remove}[action](*arguments)
