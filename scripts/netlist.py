import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# A net, a bit of a bus or a constant, and the index after it
def net_reference(tokens, index):
    name = plain(tokens[index])
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] != "]":
            raise NetlistError(f"part select on {name} is not read")
        name = f"{name}[{tokens[index + 1]}]"
        index += 3
    return name, index


# The nets on one pin, most significant first
def connection(tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"open concatenation {' '.join(tokens)}")
        nets = []
        index = 1
        while index < len(tokens) - 1:
            net, index = net_reference(tokens, index)
            nets.append(net)
            if tokens[index] not in (",", "}"):
                raise NetlistError(f"concatenation not read at {tokens[index]}")
            index += 1
        return nets
    net, index = net_reference(tokens, 0)
    if index != len(tokens):
        raise NetlistError(f"connection not read: {' '.join(tokens)}")
    return [net]


def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statements = []
    current = []
    for token in tokens:
        if token == "endmodule":
            if current:
                raise NetlistError(f"statement without an end before endmodule: {' '.join(current[:8])}")
            statements.append(["endmodule"])
        elif token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError(f"text after the last statement: {' '.join(current[:8])}")

    modules = [statement for statement in statements if statement[0] == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules; a flat netlist has exactly one")

    design = {"name": plain(modules[0][1]), "ports": {}, "instances": {}, "aliases": []}
    for statement in statements:
        keyword = statement[0]
        if keyword in ("module", "endmodule"):
            continue
        if keyword in DECLARATIONS:
            if keyword in ("input", "output", "inout"):
                rest = statement[1:]
                width = None
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        design["ports"][plain(name)] = (keyword, width)
            continue
        if keyword == "assign":
            equals = statement.index("=")
            target = connection(statement[1:equals])
            source = connection(statement[equals + 1:])
            if len(target) != len(source):
                raise NetlistError(f"assign of unequal widths: {' '.join(statement)}")
            design["aliases"].extend(zip(target, source))
            continue

        # An instance: MASTER NAME ( .PIN ( NETS ) , ... )
        master, name = plain(statement[0]), plain(statement[1])
        if statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"statement not read: {' '.join(statement[:8])}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"pin not read in {name}: {' '.join(statement[index:index + 6])}")
            pin = plain(statement[index + 1])
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            pins[pin] = connection(statement[index + 3:end - 1])
            index = end
        design["instances"][name] = (master, pins)
    return design
