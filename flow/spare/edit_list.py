import os
import re

SPARE_COMMANDS = {"spare_input": 3, "spare_output": 3, "spare_flop": 2}
IGNORED_COMMANDS = {"move_pin": 3, "take_loads": 2, "lift_dont_touch": 1}
VARIABLE = re.compile(r"\$(?:([A-Za-z0-9_]+)|\{([^}]*)\})")
UNESCAPED = re.compile(r"(?<!\\)(?:\\\\)*([$\[;])")


class EditError(Exception):
    pass


class SpareQ:
    def __init__(self, inst):
        self.inst = inst


class Edit:
    def __init__(self, where, command, words):
        self.where = where
        self.command = command
        self.words = words


# names as the DEF, the netlist and Tcl write them, without escapes
def plain(name):
    return name.replace("\\", "")


def literal(text, where, quoted):
    found = UNESCAPED.search(text)
    if found and not (quoted and found.group(1) == ";"):
        raise EditError(f"{where}: cannot read '{text}', only [spare_q INST] and $VAR are substituted")
    return plain(text)


def closing(text, start, opening, close, where):
    depth = 0
    position = start
    while position < len(text):
        if text[position] == "\\":
            position += 2
            continue
        if text[position] == opening:
            depth += 1
        elif text[position] == close:
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise EditError(f"{where}: no closing {close}")


# Tcl words of one command line; brackets hold spare_q alone, a variable
# stands for a whole word, and a line may end in ;# and a comment
def split(text, where, variables):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position] in " \t":
            position += 1
        if position == len(text):
            return words
        first = text[position]
        if first == ";":
            if text[position + 1:].strip() and not text[position + 1:].lstrip().startswith("#"):
                raise EditError(f"{where}: one command a line")
            return words
        if first == "{":
            end = closing(text, position, "{", "}", where)
            word = plain(text[position + 1:end])
            position = end + 1
        elif first == '"':
            end = position + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise EditError(f"{where}: no closing quote")
            word = literal(text[position + 1:end], where, True)
            position = end + 1
        elif first == "[":
            end = closing(text, position, "[", "]", where)
            inner = split(text[position + 1:end], where, variables)
            if len(inner) != 2 or inner[0] != "spare_q" or not isinstance(inner[1], str):
                raise EditError(f"{where}: cannot read '{text[position:end + 1]}', only [spare_q INST] is read")
            word = SpareQ(inner[1])
            position = end + 1
        elif first == "$":
            found = VARIABLE.match(text, position)
            name = found and (found.group(1) or found.group(2))
            if not name:
                raise EditError(f"{where}: cannot read the variable at '{text[position:]}'")
            if name not in variables:
                raise EditError(f"{where}: no variable {name} is set")
            word = variables[name]
            position = found.end()
        else:
            end = position
            while end < len(text) and text[end] not in " \t;":
                end += 2 if text[end] == "\\" else 1
            word = literal(text[position:end], where, False)
            position = end
        if position < len(text) and text[position] not in " \t;":
            raise EditError(f"{where}: cannot read '{text[position:].split()[0]}' after a word")
        words.append(word)


def lines(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                yield f"{os.path.basename(path)}:{number}", text


# edit lists in order, variables carried from one list to the next as the
# stage sources them
def read_edits(paths):
    edits = []
    variables = {}
    for path in paths:
        for where, text in lines(path):
            if re.search(r"(?<!\\)(\\\\)*\\$", text):
                raise EditError(f"{where}: a command is continued on the next line")
            words = split(text, where, variables)
            if not words:
                raise EditError(f"{where}: no command")
            command = words[0]
            arguments = words[1:]
            if command == "set":
                if len(arguments) != 2 or not isinstance(arguments[0], str) \
                        or not re.fullmatch(r"[A-Za-z0-9_]+", arguments[0]):
                    raise EditError(f"{where}: set takes a variable name and a value")
                variables[arguments[0]] = arguments[1]
            else:
                expected = SPARE_COMMANDS.get(command, IGNORED_COMMANDS.get(command))
                if not isinstance(command, str) or expected is None:
                    raise EditError(f"{where}: unknown command '{text.split()[0]}'")
                if len(arguments) != expected:
                    raise EditError(f"{where}: {command} takes {expected} words, the line has {len(arguments)}")
                if any(isinstance(word, SpareQ) for word in arguments[:-1]):
                    raise EditError(f"{where}: a Q net stands only for a net")
            edits.append(Edit(where, command, arguments))
    return edits


# INST PIN NET a line, every pin of every spare that the stage used, with
# names as the database holds them and - for an open pin; the file is no
# Tcl, so a $ in a name is taken as it stands
def read_wiring(path):
    wiring = []
    for where, text in lines(path):
        words = [plain(word[1:-1] if word.startswith("{") and word.endswith("}") else word)
                 for word in text.split()]
        if len(words) != 3:
            raise EditError(f"{where}: a wiring line holds INST PIN NET")
        inst, pin, net = words
        wiring.append((where, inst, pin, "" if net == "-" else net))
    return wiring


# the layout answers pins(inst) (pin to direction, None for no such cell),
# is_spare(inst), is_flop(inst) and q_net(inst)
def used_spares(edits, wiring, layout):
    used = {}
    listed = {}

    def spare(inst, where):
        pins = layout.pins(inst)
        if pins is None:
            raise EditError(f"{where}: no cell {inst} in the layout")
        if not layout.is_spare(inst):
            raise EditError(f"{where}: {inst} is no spare cell of the plan")
        used.setdefault(inst, where)
        return pins

    def net(word, where):
        if not isinstance(word, SpareQ):
            return word
        spare(word.inst, where)
        if not layout.is_flop(word.inst):
            raise EditError(f"{where}: {word.inst} is no spare flop")
        found = layout.q_net(word.inst)
        if found is None:
            raise EditError(f"{where}: {word.inst}/Q is open")
        return found

    for edit in edits:
        where = edit.where
        if edit.command == "set":
            net(edit.words[1], where)
            continue
        if edit.command in IGNORED_COMMANDS:
            net(edit.words[-1], where)
            if edit.command == "move_pin":
                inst, pin = edit.words[:2]
                pins = layout.pins(inst)
                if pins is None:
                    raise EditError(f"{where}: no cell {inst} in the layout")
                if pin not in pins:
                    raise EditError(f"{where}: {inst} has no pin {pin}")
            continue
        inst = edit.words[0]
        pins = spare(inst, where)
        if edit.command == "spare_flop":
            if not layout.is_flop(inst):
                raise EditError(f"{where}: {inst} is no spare flop")
            pin, direction = "D", "INPUT"
        else:
            pin = edit.words[1]
            direction = "INPUT" if edit.command == "spare_input" else "OUTPUT"
        if pin not in pins:
            raise EditError(f"{where}: {inst} has no pin {pin}")
        if pins[pin] != direction:
            raise EditError(f"{where}: {inst}/{pin} is no {direction.lower()}")
        if (inst, pin) in listed:
            raise EditError(f"{where}: {inst}/{pin} is listed already at {listed[(inst, pin)][1]}")
        listed[(inst, pin)] = (net(edit.words[-1], where), where)

    # the wiring file adds the spares that the stage chose itself, such as
    # diodes; the edit list stays the source for the spares it names
    named = set(used)
    for where, inst, pin, wired in wiring:
        pins = spare(inst, where)
        if pin not in pins:
            raise EditError(f"{where}: {inst} has no pin {pin}")
        if inst not in named:
            listed[(inst, pin)] = (wired, where)
    return used, listed
