# Liberty reader
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|\\\n|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text, error, head="", tail=""):
    """Return the library group of a Liberty file.

    A fault raises error, with head before its message and tail after the
    thing it names, so that each caller keeps its own exception and wording.
    """
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise error(f"{head}unreadable Liberty text at offset {position}")
        position = match.end()
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
    if position != len(text):
        raise error(f"{head}unreadable Liberty text at offset {position}")

    # Groups, simple attributes and complex attributes
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) < 2:
                raise error(f"{head}unbalanced '}}'{tail}")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            elif after == ";":
                stack[-1].complex[token] = args
                index = end + 2
            else:
                raise error(f"{head}'{token}(...)' is followed by '{after}'{tail}")
        else:
            raise error(f"{head}unexpected '{token}'{tail}")
    if len(stack) != 1:
        raise error(f"{head}unclosed group{tail}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise error(f"{head}{len(libraries)} library groups{tail}, not 1")
    return libraries[0]
