"""Small Liberty reader: groups, attributes and table lookup."""

import bisect
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                return
            raise LibertyError(f"line {line}: unreadable text {rest[:40]!r}")
        comment, string, punctuation, continuation, word = match.groups()
        line += text.count("\n", position, match.end())
        position = match.end()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1], line)
        elif punctuation is not None:
            yield (punctuation, punctuation, line)
        else:
            yield ("word", word, line)


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[index]
        if expected and token[0] != expected:
            raise LibertyError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def statement(parent):
        kind, name, line = take("word")
        following = take()
        if following[0] == ":":
            value = take()
            if value[0] not in ("word", "string"):
                raise LibertyError(f"line {line}: no value for {name}")
            parent.attributes[name] = value[1]
            if index < len(stream) and stream[index][0] == ";":
                take()
            return
        if following[0] != "(":
            raise LibertyError(f"line {line}: unexpected {following[1]!r} after {name}")
        args = []
        while stream[index][0] != ")":
            token = take()
            if token[0] in ("word", "string"):
                args.append(token[1])
            elif token[0] != ",":
                raise LibertyError(f"line {token[2]}: unexpected {token[1]!r} in {name}(...)")
        take(")")
        if index < len(stream) and stream[index][0] == "{":
            take("{")
            group = Group(name, args, line)
            while stream[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            parent.complex.setdefault(name, []).append(args)
            if index < len(stream) and stream[index][0] == ";":
                take()

    root = Group("file", [], 0)
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item]
    except ValueError as error:
        raise LibertyError(f"not a list of numbers: {text[:40]!r}") from error


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return at, at + 1, share


class Tables:
    """Table lookup with the library's templates."""

    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{n}") for n in (1, 2, 3)]
            indices = [numbers(template.complex[f"index_{n}"][0][0]) if f"index_{n}" in template.complex else None
                       for n in (1, 2, 3)]
            self.templates[template.name()] = (variables, indices)

    def value(self, table, point):
        """Value of a table group at point, a dict from variable name to value."""
        rows = [numbers(row) for row in table.complex.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise LibertyError(f"line {table.line}: {table.kind} has no values")
        if table.name() == "scalar":
            return rows[0][0]
        if table.name() not in self.templates:
            raise LibertyError(f"line {table.line}: unknown template {table.name()}")
        variables, indices = self.templates[table.name()]
        axes = []
        for n in (0, 1):
            if variables[n] is None:
                break
            own = table.complex.get(f"index_{n + 1}")
            axes.append((variables[n], numbers(own[0][0]) if own else indices[n]))
        if variables[2] is not None:
            raise LibertyError(f"line {table.line}: three-dimensional tables are not read")
        for variable, _ in axes:
            if variable not in point:
                raise LibertyError(f"line {table.line}: no value given for {variable}")
        if len(axes) == 1:
            variable, axis = axes[0]
            values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            low, high, share = interpolate(axis, values, point[variable])
            return values[low] + share * (values[high] - values[low])
        (first, first_axis), (second, second_axis) = axes
        if len(rows) != len(first_axis) or any(len(row) != len(second_axis) for row in rows):
            raise LibertyError(f"line {table.line}: values do not fit the table's indices")
        r0, r1, rs = interpolate(first_axis, None, point[first])
        c0, c1, cs = interpolate(second_axis, None, point[second])
        top = rows[r0][c0] + cs * (rows[r0][c1] - rows[r0][c0])
        bottom = rows[r1][c0] + cs * (rows[r1][c1] - rows[r1][c0])
        return top + rs * (bottom - top)
