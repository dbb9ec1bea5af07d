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


def hide_hif_hold(target):
    def edit(text):
        if "create_clock -name hif_clk" not in text:
            return text
        return text + "\nset_false_path -hold -to [get_clocks hif_clk]\n"
    constraints_copy(target, edit)


def hide_apb_tree_hold(target):
    """Every hold check captured behind the apb test clock mux cut in shift mode."""
    lines = [
        "",
        "set fault_tree [get_fanout -from [get_pins u_clock_reset.u_apb_clock_mux.u_cell/Y] -flat -only_cells]",
        "set_false_path -hold -to $fault_tree",
        ""]

    def edit(text):
        if "set_case_analysis 1 [get_ports test_mode]" not in text:
            return text
        return text + "\n".join(lines)
    constraints_copy(target, edit)


def tied_clock(base, target):
    """The first flop of the top netlist with its clock pin tied low."""
    inputs_copy(base, target)
    path = os.path.join(target, "tmu_top", "final.v")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*(?:DFF|SDF)\w*\s+\S+\s*\([^;]*?\.CLK\s*\(([^()]*)\)", text, re.M)
    if not match:
        raise SystemExit("no flop with a CLK pin in the top netlist")
    replace(path, text[:match.start(1)] + "1'b0" + text[match.end(1):])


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


def black_box(base, target):
    inputs_copy(base, target)
    replace(os.path.join(target, "tmu_bank", "final.v"), "module tmu_bank_other ();\nendmodule\n")


def slow_bank_clock(target):
    """The cell that drives the first bank's clock pin derated to eight times its delay."""
    lines = [
        "",
        "set fault_net [get_nets -of_objects [get_pins {g_bank[0].u_bank/core_clk}]]",
        "set fault_driver [get_pins -of_objects $fault_net -filter \"direction == output\"]",
        "set fault_cell [get_cells -of_objects $fault_driver]",
        "set_timing_derate -cell_delay -early 8 $fault_cell",
        "set_timing_derate -cell_delay -late 8 $fault_cell",
        ""]

    def edit(text):
        return text + "\n".join(lines)
    constraints_copy(target, edit)


def late_sram_clock(target):
    """The cell that drives the first bank bucket RAM's clock pin derated to twenty times its delay."""
    lines = [
        "",
        "set fault_macros {}",
        "foreach cell [get_cells -hierarchical -filter \"ref_name == fakeram7_256x34\" *] {",
        "  lappend fault_macros [get_full_name $cell]",
        "}",
        "set fault_pin [get_pins [lindex [lsort $fault_macros] 0]/clk]",
        "set fault_net [get_nets -of_objects $fault_pin]",
        "set fault_driver [get_pins -of_objects $fault_net -filter \"direction == output\"]",
        "set fault_cell [get_cells -of_objects $fault_driver]",
        "set_timing_derate -cell_delay -early 20 $fault_cell",
        "set_timing_derate -cell_delay -late 20 $fault_cell",
        ""]

    def edit(text):
        return text + "\n".join(lines)
    constraints_copy(target, edit)


def truncate(base, target, block, name):
    inputs_copy(base, target)
    path = os.path.join(target, block, name)
    with open(os.path.join(base, block, name), "rb") as handle:
        head = handle.read(1 << 20)
    os.remove(path)
    with open(path, "wb") as handle:
        handle.write(head)


def one_net_spef(base, target, block):
    inputs_copy(base, target)
    path = os.path.join(target, block, "final.spef")
    kept = []
    nets = 0
    with open(os.path.join(base, block, "final.spef")) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                if nets > 1:
                    break
            kept.append(line)
    replace(path, "".join(kept))


def remove(base, target, block, name):
    inputs_copy(base, target)
    os.remove(os.path.join(target, block, name))


if __name__ == "__main__":
    action, *arguments = sys.argv[1:]
    {"inputs": inputs_copy, "cut_period": cut_period, "hold_margin": hold_margin, "hide_hif_hold": hide_hif_hold,
     "hide_apb_tree_hold": hide_apb_tree_hold, "tied_clock": tied_clock, "drop_bank": drop_bank,
     "black_box": black_box,
     "slow_bank_clock": slow_bank_clock, "late_sram_clock": late_sram_clock, "truncate": truncate,
     "one_net_spef": one_net_spef,
     "remove": remove}[action](*arguments)
