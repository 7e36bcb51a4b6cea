import glob
import gzip
import os
import re

# Sequential and clock cells are modelled by hand in the netlist model; every other kit cell takes its
# output functions from the kit's Liberty.
SEQUENTIAL = ("SDFH", "DFFASRHQN", "DLL", "ICG")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


def is_sequential(cell):
    return base_name(cell).startswith(SEQUENTIAL)


def library_files():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    files = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    if not files:
        raise SystemExit(f"no Liberty files under {platform}/lib/NLDM")
    return files


# {base cell name: {"inputs": [pins], "outputs": {pin: function text}}}
def read_functions(files=None):
    cells = {}
    for path in files or library_files():
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = CELL.match(line)
                if found:
                    cell = cells.setdefault(base_name(found.group(1)), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                found = PIN.match(line)
                if found and cell is not None:
                    pin = found.group(1)
                    direction = None
                    continue
                found = DIRECTION.match(line)
                if found and pin:
                    direction = found.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                found = FUNCTION.match(line)
                if found and pin and direction == "output":
                    cell["outputs"][pin] = found.group(1)
    return cells


# FUNCTION PARSER
# Liberty syntax: ! and ' invert, * and & and juxtaposition are AND, + and | are OR, ^ is XOR.
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse(text):
    tokens = [(name, symbol) for name, symbol in TOKEN.findall(text) if name or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [xor_term()]
        while peek()[1] in ("+", "|"):
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor_term():
        terms = [and_term()]
        while peek()[1] == "^":
            take()
            terms.append(and_term())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", [result, term])
        return result

    def and_term():
        factors = [factor()]
        while True:
            name, symbol = peek()
            if symbol in ("*", "&"):
                take()
                factors.append(factor())
            elif name or symbol in ("(", "!"):
                factors.append(factor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        name, symbol = take()
        if symbol == "!":
            result = ("not", [factor()])
        elif symbol == "(":
            result = expression()
            if take()[1] != ")":
                raise ValueError(f"unbalanced parenthesis in {text!r}")
        elif name in ("0", "1"):
            result = ("const", int(name))
        elif name:
            result = ("pin", name)
        else:
            raise ValueError(f"unexpected {symbol!r} in {text!r}")
        while peek()[1] == "'":
            take()
            result = ("not", [result])
        return result

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree
