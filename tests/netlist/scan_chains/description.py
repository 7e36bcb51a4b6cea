import re
from pathlib import Path

ELEMENT = re.compile(r"\s*(\d+)\s+(flop|latch|inverter)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([01])\s+([01])")
SETTING = re.compile(r"(\S+(?: \S+)*?)\s{2,}(\S.*)")
HEADER_KEYS = ["level", "database", "shift clock", "scan enable", "test mode", "chains", "scan flops"]
CHAIN_KEYS = ["scan_in", "scan_out", "shift clock", "length", "lockup latches", "domains", "scan_out polarity"]


class DescriptionError(Exception):
    pass


class Element:
    def __init__(self, match):
        self.position = int(match.group(1))
        self.kind = match.group(2)
        self.name = match.group(3)
        self.cell = match.group(4)
        self.clock = match.group(5)
        self.edge = match.group(6)
        self.before = int(match.group(7))
        self.after = int(match.group(8))


class Chain:
    def __init__(self, index):
        self.index = index
        self.settings = {}
        self.elements = []

    def names(self, kind):
        return [element.name for element in self.elements if element.kind == kind]


# A scan chain description as scripts/scan_chains.tcl writes it
def read(path):
    path = Path(path)
    if not path.is_file():
        raise DescriptionError(f"{path} missing")
    header = {}
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"chain (\d+)", line)
        if found:
            chains.append(Chain(int(found.group(1))))
            continue
        found = ELEMENT.fullmatch(line)
        if found:
            if not chains:
                raise DescriptionError(f"{path}:{number}: element ahead of the first chain")
            chains[-1].elements.append(Element(found))
            continue
        found = SETTING.fullmatch(line)
        if found:
            settings = chains[-1].settings if chains else header
            settings[found.group(1)] = found.group(2)
            continue
        raise DescriptionError(f"{path}:{number}: unread line {line!r}")
    for key in HEADER_KEYS:
        if key not in header:
            raise DescriptionError(f"{path}: no {key} line in the header")
    for chain in chains:
        for key in CHAIN_KEYS:
            if key not in chain.settings:
                raise DescriptionError(f"{path}: chain {chain.index} has no {key} line")
    return header, chains


# Positions, lengths and polarities that disagree with the element lists
def inconsistencies(header, chains):
    found = []
    if int(header["chains"]) != len(chains):
        found.append(f"header gives {header['chains']} chains, the file holds {len(chains)}")
    flops = sum(len(chain.names("flop")) for chain in chains)
    if int(header["scan flops"]) != flops:
        found.append(f"header gives {header['scan flops']} scan flops, the chains hold {flops}")
    for chain in chains:
        if int(chain.settings["length"]) != len(chain.names("flop")):
            found.append(f"chain {chain.index}: length {chain.settings['length']}, "
                         f"{len(chain.names('flop'))} flops listed")
        if int(chain.settings["lockup latches"]) != len(chain.names("latch")):
            found.append(f"chain {chain.index}: {chain.settings['lockup latches']} lockup latches, "
                         f"{len(chain.names('latch'))} listed")
        polarity = 0
        for position, element in enumerate(chain.elements, 1):
            after = polarity ^ (element.kind in ("flop", "inverter"))
            if element.position != position or (element.before, element.after) != (polarity, after):
                found.append(f"chain {chain.index}: element line {position} reads "
                             f"{element.position} {element.before} {element.after}")
                break
            polarity = after
        if int(chain.settings["scan_out polarity"]) != polarity:
            found.append(f"chain {chain.index}: scan_out polarity {chain.settings['scan_out polarity']}, "
                         f"the elements give {polarity}")
    return found

