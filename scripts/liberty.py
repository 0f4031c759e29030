import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|\n|[^\s{}():;,"]+')
UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# TEXT
def parse(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    found = TOKEN.findall(text)
    position = 0

    def fail(message):
        line = sum(1 for token in found[:position] if token == "\n") + 1
        raise LibertyError(f"{source}: near line {line}: {message}")

    def skip_lines():
        nonlocal position
        while position < len(found) and found[position] == "\n":
            position += 1

    def body(group, closing):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(found):
                if closing:
                    fail(f"group {group.kind} is not closed")
                return
            token = found[position]
            if token == "}":
                if not closing:
                    fail("a closing brace too many")
                position += 1
                return
            name = token
            position += 1
            skip_lines()
            if position >= len(found):
                fail(f"{name} ends the file")
            if found[position] == ":":
                position += 1
                value = []
                while position < len(found) and found[position] not in (";", "\n", "}"):
                    value.append(found[position].strip('"'))
                    position += 1
                if position < len(found) and found[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif found[position] == "(":
                position += 1
                arguments = []
                while position < len(found) and found[position] != ")":
                    if found[position] not in (",", "\n"):
                        arguments.append(found[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if position < len(found) and found[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if position < len(found) and found[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, arguments)
            else:
                fail(f"cannot read {name} {found[position]!r}")

    top = Group("file", [])
    body(top, False)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{source}: {len(libraries)} library groups")
    return libraries[0]


# BOOLEAN EXPRESSIONS
# Values are 0, 1 or None for unknown. An operator gives a known value wherever its
# known inputs decide it.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def compile_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read the expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either(terms):
        def value(values):
            result = 0
            for term in terms:
                part = term(values)
                if part == 1:
                    return 1
                if part is None:
                    result = None
            return result
        return value

    def both(terms):
        def value(values):
            result = 1
            for term in terms:
                part = term(values)
                if part == 0:
                    return 0
                if part is None:
                    result = None
            return result
        return value

    def differ(left, right):
        def value(values):
            a, b = left(values), right(values)
            return None if a is None or b is None else a ^ b
        return value

    def invert(term):
        def value(values):
            part = term(values)
            return None if part is None else 1 - part
        return value

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else either(terms)

    def product():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else both(terms)

    def exclusive():
        term = unary()
        while peek() == "^":
            take()
            term = differ(term, unary())
        return term

    def unary():
        if peek() == "!":
            take()
            return invert(unary())
        term = primary()
        while peek() == "'":
            take()
            term = invert(term)
        return term

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            term = sum_of()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {text!r}")
            return term
        if token in ("0", "1"):
            constant = int(token)
            return lambda values: constant
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"cannot read the expression {text!r}")
        return lambda values: values.get(token)

    term = sum_of()
    if index != len(tokens):
        raise LibertyError(f"cannot read the expression {text!r}")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return term, names


# SEQUENTIAL CELLS
class Flop:
    """An ff group: its state variables and the expressions of its next state."""
    def __init__(self, group):
        self.state, self.inverted_state = (group.arguments + [None, None])[:2]
        self.next_state = compile_expression(group.attribute("next_state"))
        self.clocked_on = compile_expression(group.attribute("clocked_on"))
        self.clear = compile_expression(group.attribute("clear")) if group.attribute("clear") else None
        self.preset = compile_expression(group.attribute("preset")) if group.attribute("preset") else None

    def settle(self, values, stored):
        """The state after the clear and preset act, and the next state that a clock edge would load."""
        clear = self.clear[0](values) if self.clear else 0
        preset = self.preset[0](values) if self.preset else 0
        if clear is None or preset is None or clear and preset:
            return None, None
        if clear or preset:
            return preset, preset
        return stored, self.next_state[0](values)


class StateTable:
    """A statetable group with one internal node, such as that of an integrated clock gate."""
    def __init__(self, group, source):
        self.inputs = group.arguments[0].split()
        nodes = group.arguments[1].split() if len(group.arguments) > 1 else []
        if len(nodes) != 1:
            raise LibertyError(f"{source}: a statetable with nodes {nodes}")
        self.node = nodes[0]
        self.rows = []
        for row in (group.attribute("table") or "").split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(self.inputs) or len(parts[1]) != 1 or len(parts[2]) != 1:
                raise LibertyError(f"{source}: cannot read the statetable row {row.strip()!r}")
            self.rows.append((parts[0], parts[1][0], parts[2][0]))

    def settle(self, values, stored):
        """The node's value from the first row that the inputs and the stored value match."""
        levels = {"L": 0, "H": 1}
        for inputs, current, result in self.rows:
            if all(level == "-" or values.get(name) == levels.get(level)
                   for name, level in zip(self.inputs, inputs)) and (current == "-" or stored == levels.get(current)):
                if result == "N":
                    return stored
                return levels.get(result)
        return None


# CELLS
class CellView:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}               # output pin -> (evaluate, names)
        self.clock_pins = set()
        self.default_leakage = None      # watts
        self.leakage_states = []         # (evaluate, names, watts, condition)
        self.filler = False
        self.flop = None
        self.state_table = None
        self.latch = False

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way in ("output", "inout")]


def power_unit(library, source):
    text = library.attribute("leakage_power_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2) not in UNITS:
        raise LibertyError(f"{source}: leakage_power_unit {text!r}")
    return float(match.group(1)) * UNITS[match.group(2)]


def read_library(path):
    with open(path) as handle:
        library = parse(handle.read(), path)
    unit = power_unit(library, path)
    voltage = float(library.attribute("nom_voltage", "nan"))
    cells = {}
    for group in library.children("cell"):
        cell = CellView(group.arguments[0])
        cell.filler = group.attribute("is_filler_cell") == "true"
        if group.attribute("cell_leakage_power") is not None:
            cell.default_leakage = float(group.attribute("cell_leakage_power")) * unit
        pins = group.children("pin") + [pin for bus in group.children("bus") for pin in bus.children("pin")]
        for bus in group.children("bus"):
            cell.direction[bus.arguments[0]] = bus.attribute("direction")
            if bus.attribute("clock") == "true":
                cell.clock_pins.add(bus.arguments[0])
        for pin in pins:
            for name in pin.arguments:
                if pin.attribute("direction"):
                    cell.direction[name] = pin.attribute("direction")
                if pin.attribute("clock") == "true":
                    cell.clock_pins.add(name)
                function = pin.attribute("function") or pin.attribute("state_function")
                if function:
                    cell.function[name] = compile_expression(function)
        if group.children("ff"):
            cell.flop = Flop(group.children("ff")[0])
        if group.children("statetable"):
            cell.state_table = StateTable(group.children("statetable")[0], path)
        cell.latch = bool(group.children("latch") or group.children("latch_bank") or group.children("ff_bank"))
        for state in group.children("leakage_power"):
            watts = float(state.attribute("value")) * unit
            condition = state.attribute("when")
            if condition is None:
                if cell.default_leakage is None:
                    cell.default_leakage = watts
                continue
            evaluate, names = compile_expression(condition)
            cell.leakage_states.append((evaluate, names, watts, condition))
        cells[cell.name] = cell
    return cells, unit, voltage
