import os
import re
import sys

from pyosys import libyosys as ys

FLOPS = {"$dff", "$adff", "$aldff"}
UNSUPPORTED = {"$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$ff", "$dlatch",
               "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
counter = [0]


def name(stem):
    counter[0] += 1
    return ys.IdString(f"$product${stem}${counter[0]}")


def key(cell_name, copy):
    text = cell_name.str()
    for prefix in (f"$flatten\\{copy}.", f"\\{copy}."):
        if text.startswith(prefix):
            text = text[len(prefix):]
            break
    else:
        return None
    # Memory bits and read registers carry serial numbers that differ between the two copies
    memory = re.match(r"^(\$memory\\.*)\$\d+$", text)
    if memory:
        return memory.group(1)
    return re.sub(r"\$rdreg\[\d+\]$", "$rdreg", text)


def port(cell, pin):
    return cell.getPort(ys.IdString(pin))


def param(cell, parameter):
    identifier = ys.IdString(parameter)
    return cell.parameters[identifier].as_int() if identifier in cell.parameters else None


def active(module, cell, pin, polarity):
    signal = port(cell, pin)
    if param(cell, polarity):
        return signal
    return module.LogicNot(name("inactive"), signal)


def same_kind(gold, gate):
    if gold.type.str() != gate.type.str():
        return False
    for parameter in ["\\WIDTH", "\\CLK_POLARITY", "\\ARST_POLARITY", "\\ARST_VALUE", "\\ALOAD_POLARITY"]:
        if param(gold, parameter) != param(gate, parameter):
            return False
    return True


# The mutant keeps only the registers named in PRODUCT_SEPARATE, or all of them for "*", and those whose kind changed.
# Every other register of the mutant is replaced by the original's, and the product asserts in every cycle that the
# mutant computes the same next value for it and the same outputs. A separate register starts from the original's
# power-up value when the original has no reset, and PRODUCT_GUARDED pairs it with a signal of the original's harness
# under which the two must be equal. Blackboxes are shared too: their inputs are compared and their outputs are free.
def main():
    gold_file = os.environ["PRODUCT_GOLD"]
    gate_file = os.environ["PRODUCT_GATE"]
    out_file = os.environ["PRODUCT_OUT"]
    separate = [item for item in os.environ.get("PRODUCT_SEPARATE", "").split(",") if item]
    guarded = dict(item.split("=", 1) for item in os.environ.get("PRODUCT_GUARDED", "").split(",") if item)

    design = ys.Design()
    ys.run_pass(f"read_rtlil {gold_file}", design)
    ys.run_pass(f"read_rtlil {gate_file}", design)
    ys.run_pass("miter -equiv -flatten -make_outputs gold gate product", design)
    ys.run_pass("hierarchy -top product", design)
    module = design.module(ys.IdString("\\product"))

    gold_cells = {}
    gate_cells = {}
    for cell in list(module.cells_.values()):
        kind = cell.type.str()
        if kind in UNSUPPORTED:
            print(f"PRODUCT unsupported cell {cell.name.str()} {kind}")
            sys.exit(1)
        for copy, table in (("gold", gold_cells), ("gate", gate_cells)):
            cell_key = key(cell.name, copy)
            if cell_key is not None and (kind in FLOPS or not kind.startswith("$")):
                if cell_key in table:
                    print(f"PRODUCT two registers named {cell_key} in {copy}")
                    sys.exit(1)
                table[cell_key] = cell

    every = "*" in separate
    for item in [item for item in separate if item != "*"] + list(guarded):
        if item not in gate_cells:
            print(f"PRODUCT register {item} not found")
            sys.exit(1)

    checks = []
    shared = 0
    kept = []
    for cell_key, gate in sorted(gate_cells.items()):
        gold = gold_cells.get(cell_key)
        kind = gate.type.str()

        # BLACKBOXES
        if not kind.startswith("$"):
            if gold is None or gold.type.str() != kind:
                print(f"PRODUCT blackbox {cell_key} has no original")
                sys.exit(1)
            for pin, signal in list(gate.connections_.items()):
                if gate.input(pin):
                    checks.append((f"input {cell_key} {pin.str()}", module.Eq(name("eq"), signal, gold.getPort(pin))))
                else:
                    module.connect(signal, gold.getPort(pin))
            module.remove(gate)
            continue

        # SEPARATE REGISTERS
        if every or cell_key in separate or gold is None or not same_kind(gold, gate):
            kept.append(cell_key)
            if gold is not None and gold.type.str() == "$dff" and param(gold, "\\WIDTH") == param(gate, "\\WIDTH"):
                first = module.Initstate(name("initstate"))
                equal = module.Eq(name("eq"), port(gate, "\\Q"), port(gold, "\\Q"))
                module.addAssume(name("init"), module.LogicOr(name("or"), module.LogicNot(name("not"), first), equal), ys.SigSpec(ys.State.S1, 1))
            if cell_key in guarded:
                guard = module.wire(ys.IdString(f"\\gold.{guarded[cell_key]}"))
                if guard is None:
                    print(f"PRODUCT guard {guarded[cell_key]} not found")
                    sys.exit(1)
                equal = module.Eq(name("eq"), port(gate, "\\Q"), port(gold, "\\Q"))
                checks.append((f"guarded {cell_key}", module.LogicOr(name("or"), module.LogicNot(name("not"), ys.SigSpec(guard)), equal)))
            continue

        # SHARED REGISTERS
        clock = module.Eq(name("eq"), port(gate, "\\CLK"), port(gold, "\\CLK"))
        next_equal = module.Eq(name("eq"), port(gate, "\\D"), port(gold, "\\D"))
        if kind == "$adff":
            control = module.Eq(name("eq"), port(gate, "\\ARST"), port(gold, "\\ARST"))
            next_equal = module.LogicOr(name("or"), active(module, gold, "\\ARST", "\\ARST_POLARITY"), next_equal)
            clock = module.LogicAnd(name("and"), clock, control)
        if kind == "$aldff":
            control = module.Eq(name("eq"), port(gate, "\\ALOAD"), port(gold, "\\ALOAD"))
            load = module.Eq(name("eq"), port(gate, "\\AD"), port(gold, "\\AD"))
            loading = active(module, gold, "\\ALOAD", "\\ALOAD_POLARITY")
            next_equal = module.Mux(name("mux"), next_equal, load, loading)
            clock = module.LogicAnd(name("and"), clock, control)
        checks.append((f"clock {cell_key}", clock))
        checks.append((f"next {cell_key}", next_equal))
        module.connect(port(gate, "\\Q"), port(gold, "\\Q"))
        module.remove(gate)
        shared += 1

    # Outputs, through the miter's trigger
    trigger = module.wire(ys.IdString("\\trigger"))
    checks.append(("outputs", module.LogicNot(name("not"), ys.SigSpec(trigger))))

    for text, condition in checks:
        label = re.sub(r"[^A-Za-z0-9_.\[\]]+", "_", text)
        module.addAssert(ys.IdString(f"\\equal:{label}"), condition, ys.SigSpec(ys.State.S1, 1))

    # Blackboxes of the original give free outputs
    for cell in list(module.cells_.values()):
        if not cell.type.str().startswith("$"):
            for pin, signal in list(cell.connections_.items()):
                if not cell.input(pin):
                    module.connect(signal, module.Anyseq(name("anyseq"), signal.size()))
            module.remove(cell)

    module.fixup_ports()
    ys.run_pass("opt_clean", design)
    ys.run_pass(f"write_rtlil {out_file}", design)
    print(f"PRODUCT shared {shared} separate {len(kept)}: {' '.join(kept)}")
    print(f"PRODUCT checks {len(checks)}")


main()
