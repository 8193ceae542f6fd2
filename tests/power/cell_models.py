import re
import sys

INTERNAL = re.compile(r"\b_\d+_\b")
ASSIGN = re.compile(r"^\s*assign (\S+) = (.*);$")
DECLARATION = re.compile(r"^\s*wire (_\d+_);$")
INSTANCE = re.compile(r"^ ([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL)) ")


def fail(message):
    print(f"cell_models.py: {message}", file=sys.stderr)
    sys.exit(1)


# The models read from the Liberty functions put every gate of a cell on a
# wire of its own, and a dump of the netlist then holds four times as many
# signals as the cells have pins. Each such wire is folded into the
# expression that reads it, so only pins and flop state are dumped.
def fold(lines):
    assigns = {}
    others = []
    for line in lines:
        if "assign" in line:
            match = ASSIGN.match(line)
            if not match:
                fail(f"cannot read '{line.strip()}'")
            assigns[match.group(1)] = match.group(2)
        else:
            others.append(line)

    # Wires in an event control stay, since an edge is taken more safely
    # from a name than from an expression.
    kept = set()
    for line in others:
        if "@(" in line:
            kept.update(INTERNAL.findall(line))

    folded = {}

    def expand(expression):
        def replace(match):
            name = match.group(0)
            if name in kept or name not in assigns:
                return name
            if name not in folded:
                folded[name] = "(" + expand(assigns[name]) + ")"
            return folded[name]
        return INTERNAL.sub(replace, expression)

    result = []
    for line in others:
        declaration = DECLARATION.match(line)
        if declaration and declaration.group(1) not in kept:
            continue
        if not declaration and "@(" not in line:
            line = expand(line)
        if line.startswith("endmodule"):
            for target, expression in assigns.items():
                if target in kept or not INTERNAL.fullmatch(target):
                    result.append(f"  assign {target} = {expand(expression)};\n")
        result.append(line)
    return result


def main():
    if len(sys.argv) != 3:
        fail("usage: cell_models.py MODELS NETLIST")
    try:
        with open(sys.argv[1]) as models_file:
            models = models_file.readlines()
        with open(sys.argv[2]) as netlist_file:
            used = {match.group(1) for line in netlist_file if (match := INSTANCE.match(line))}
    except OSError as error:
        fail(str(error))

    output = ["`default_nettype none\n"]
    module = None
    defined = set()
    for line in models:
        if line.startswith("module "):
            module = [line]
            defined.add(line.split()[1].split("(")[0])
        elif module is not None:
            module.append(line)
            if line.startswith("endmodule"):
                output.extend(fold(module))
                module = None

    # Fill, decap and tap cells have no function in the Liberty files.
    # The clock gate has a model of its own.
    for cell in sorted(used - defined):
        if cell.startswith("ICG"):
            continue
        if not re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            fail(f"no model for {cell}")
        output.append(f"module {cell}();\nendmodule\n")

    output.append("`default_nettype wire\n")
    sys.stdout.writelines(output)


main()
