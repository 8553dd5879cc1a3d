"""Readers shared by the scan and reset checks: Tcl lists, chain files and flat netlists."""

import re
from pathlib import Path


class InputError(Exception):
    """Something the checks cannot parse or cannot find."""


# ---------------------------------------------------------------------------
# Tcl lists

def tcl_list(text):
    """The elements of a Tcl list, with braces and backslashes treated as Tcl does."""
    elements = []
    i = 0
    n = len(text)
    while True:
        while i < n and text[i].isspace():
            i += 1
        if i >= n:
            return elements
        if text[i] == "{":
            depth = 1
            j = i + 1
            while j < n and depth:
                if text[j] == "\\" and j + 1 < n:
                    j += 2
                    continue
                if text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise InputError(f"unbalanced braces in list element {text[i:i + 60]!r}")
            if j < n and not text[j].isspace():
                raise InputError(f"text after a closing brace in {text[i:j + 20]!r}")
            elements.append(text[i + 1:j - 1])
            i = j
        elif text[i] == '"':
            j = i + 1
            word = []
            while j < n and text[j] != '"':
                if text[j] == "\\" and j + 1 < n:
                    word.append(text[j + 1])
                    j += 2
                    continue
                word.append(text[j])
                j += 1
            if j >= n:
                raise InputError(f"unbalanced quotes in list element {text[i:i + 60]!r}")
            elements.append("".join(word))
            i = j + 1
        else:
            word = []
            while i < n and not text[i].isspace():
                if text[i] == "\\" and i + 1 < n:
                    word.append(text[i + 1])
                    i += 2
                    continue
                word.append(text[i])
                i += 1
            elements.append("".join(word))


def tcl_quote(word):
    """One list element for a word: braced unless it is plain. Braces inside must balance."""
    if word and not re.search(r'[\s{}"\\$\[\];]', word):
        return word
    depth = 0
    for char in word:
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth < 0:
            break
    if depth != 0 or "\\" in word:
        raise InputError(f"cannot quote {word!r} as a list element")
    return "{" + word + "}"


# ---------------------------------------------------------------------------
# Chain files: one chain a line, "index count element element ...". An element is a Tcl
# list of the instance names on the way down from the top, so a flat name is one level.

def read_chain_file(path, through=None):
    """Chains by index, each a list of flops, a flop a tuple of instance names.

    With a dict for through, a line 'N slices through INSTANCE PIN', which the top's flow
    writes for a chain that leaves the top through a slice, is kept there as
    N: (INSTANCE, PIN) instead of being an error."""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chain file {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = tcl_list(line)
        where = f"{path}:{number}"
        if through is not None and len(words) == 5 and words[0].isdigit() and words[1:3] == ["slices", "through"]:
            if int(words[0]) in through:
                raise InputError(f"{where}: chain {words[0]} leaves through two slices")
            through[int(words[0])] = (words[3], words[4])
            continue
        if len(words) < 2 or not words[0].isdigit() or not words[1].isdigit():
            raise InputError(f"{where}: expected 'index count name ...'")
        index, count = int(words[0]), int(words[1])
        members = [tuple(tcl_list(word)) for word in words[2:]]
        if any(not member for member in members):
            raise InputError(f"{where}: an empty flop name")
        if len(members) != count:
            raise InputError(f"{where}: chain {index} says {count} flops and lists {len(members)}")
        if index in chains:
            raise InputError(f"{where}: chain {index} given twice")
        chains[index] = members
    if not chains and not through:
        raise InputError(f"{path}: no chains")
    return chains


def write_chain_file(path, chains):
    with open(path, "w") as out:
        for index in sorted(chains):
            members = chains[index]
            words = [tcl_quote(" ".join(tcl_quote(level) for level in member)) if len(member) > 1
                     else tcl_quote(member[0]) for member in members]
            out.write(f"{index} {len(members)} {' '.join(words)}\n")


# ---------------------------------------------------------------------------
# Flat structural Verilog, as the layout tool writes it

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(" + IDENT + r")\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule\b",
                    re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?"
                         r"([^;]*);", re.M)
STATEMENT_START = re.compile(r"^\s*(" + IDENT + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENT + r")\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "logic", "parameter", "localparam", "function",
            "task", "begin", "end", "if", "else", "for", "generate", "endgenerate", "genvar",
            "integer", "specify", "endspecify", "primitive"}


def plain(name):
    """A Verilog identifier without the escape: '\\a[3].b ' -> 'a[3].b'."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """A name as a Verilog identifier, escaped where it must be."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (direction, msb, lsb, name) in declaration order
        self.instances = {}        # plain instance name -> cell or module name

    def port(self, name):
        for port in self.ports:
            if port[3] == name:
                return port
        return None


def read_netlists(paths):
    """Modules of the given structural netlists, by name."""
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error}") from None
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        found = False
        for match in MODULE.finditer(text):
            found = True
            module = Module(plain(match.group(1)))
            body = match.group(3)
            for decl in DECLARATION.finditer(body):
                direction, msb, lsb, names = decl.groups()
                for name in names.split(","):
                    name = plain(name)
                    if name:
                        module.ports.append((direction, None if msb is None else int(msb),
                                             None if lsb is None else int(lsb), name))
            for inst in STATEMENT_START.finditer(body):
                cell = plain(inst.group(1))
                if cell in KEYWORDS:
                    continue
                module.instances[plain(inst.group(2))] = cell
            if module.name in modules:
                raise InputError(f"module {module.name} defined twice")
            modules[module.name] = module
        if not found:
            raise InputError(f"no module in netlist {path}")
    return modules


def width(port):
    _, msb, lsb, _ = port
    return 1 if msb is None else abs(msb - lsb) + 1
