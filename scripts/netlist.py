import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;:.=#@*+\-~!&|^<>?/%])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("skip", "string"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = "\\" + value[1:]
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        if position < len(self.tokens):
            return self.tokens[position][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' before '{value}' near token {self.index}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_pair(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.index < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "logic", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "parameter", "localparam", "specify", "initial", "always"):
                raise NetlistError(f"{self.source}: '{word}' in module {module.name} is not structural")
            else:
                self.instance(module, word)

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word in DIRECTIONS:
                direction = word
                width = None
                continue
            if word in ("wire", "logic", "reg"):
                continue
            if word == "[":
                self.index -= 1
                width = self.range_pair()
                continue
            module.ports.append(word)
            if direction is not None:
                module.direction[word] = direction
                if width is not None:
                    module.range[word] = width
        self.take(")")

    def declaration(self, module, kind):
        width = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range_pair()
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.direction[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if width is not None:
                module.range[name] = width
            if self.peek() == "=":
                raise NetlistError(f"{self.source}: initialised net {name} in module {module.name}")
            if self.take() == ";":
                return

    def skip_group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d", word):
            if "'" not in word:
                raise NetlistError(f"{self.source}: bare number {word} in module {module.name}")
            return constant_bits(word)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def constant_bits(word):
    width, value = word.split("'")
    width = width or "32"
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return ["'b" + digit for digit in digits]


def read_modules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return Parser(tokenize(text, path), path).modules()


def cell_directions(paths):
    directions = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:import\s+[^;]*;\s*)?(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
    ansi = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
    plain = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            pins = {}
            for direction, name in ansi.findall(match.group(2)):
                pins[name] = direction
            for direction, names in plain.findall(match.group(3)):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[match.group(1)] = pins
    return directions
