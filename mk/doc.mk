# Specification documents

DOC_SOURCES ?= $(sort $(wildcard doc/*.rst))
DOC_OUTPUT  ?= $(BUILD)/spec/html

.PHONY: doc-check
doc-check:
	@mkdir -p $(DOC_OUTPUT)
	@DOC_OUTPUT=$(DOC_OUTPUT) $(PYTHON) -c "$$DOC_CHECK_PY" $(DOC_SOURCES)

# The documents use the Sphinx :doc: role, which plain docutils does not
# know. The checker registers it, resolves it to the rendered page and fails
# when the target document is missing. Every document must be listed in
# index.rst through that role. The top-level port table of interface.rst is
# compared with the constraint file, the Trellis package data and the port
# list of the top module. A table row whose only text is in its first
# column is reported, because in a simple table that is a continuation line
# that was taken for a new row.
define DOC_CHECK_PY
import io, json, os, re, sys
from docutils import nodes, utils
from docutils.core import publish_doctree, publish_from_doctree
from docutils.parsers.rst import roles

sources = sys.argv[1:]
output = os.environ["DOC_OUTPUT"]
if not sources:
    print("doc-check: no documents given")
    sys.exit(1)

current = {}

def doc_role(name, rawtext, text, lineno, inliner, options={}, content=[]):
    text = utils.unescape(text)
    title, target = text, text
    if text.endswith(">") and "<" in text:
        title, target = text[:-1].split("<", 1)
        title, target = title.strip(), target.strip()
    path = os.path.join(current["dir"], target + ".rst")
    current["refs"].add(target)
    if not os.path.isfile(path):
        message = inliner.reporter.error("document not found: " + path, line=lineno)
        problem = inliner.problematic(rawtext, rawtext, message)
        return [problem], [message]
    return [nodes.reference(rawtext, title, refuri=target + ".html")], []

roles.register_local_role("doc", doc_role)

def io_text(attributes):
    settings = dict(item.split("=", 1) for item in attributes.split())
    text = [settings.pop("IO_TYPE", "no IO_TYPE")]
    if "DRIVE" in settings:
        text.append(settings.pop("DRIVE") + " mA")
    if "SLEWRATE" in settings:
        text.append(settings.pop("SLEWRATE").lower())
    if settings.pop("PULLMODE", None) == "UP":
        text.append("pull-up")
    text += sorted(key + "=" + value for key, value in settings.items())
    return ", ".join(text)

def check_ports(tree):
    sections = [s for s in tree.findall(nodes.section) if s[0].astext() == "Top-level ports"]
    if not sections:
        return []
    problems = []
    with open(os.environ.get("DOC_LPF", "constraints/lsws.lpf")) as handle:
        lpf = handle.read()
    with open(os.environ.get("DOC_TOP", "rtl/top/lsws_top.sv")) as handle:
        top = handle.read()
    database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    with open(os.path.join(database, "ECP5", "LFE5U-85F", "iodb.json")) as handle:
        iodb = json.load(handle)
    sites = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    package = iodb["packages"]["CABGA554"]
    located = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf))
    buffers = dict(re.findall(r'IOBUF PORT "([^"]+)" ([^;]*);', lpf))
    header = top[top.find("module"):top.find(");")]
    directions = {name: kind for kind, name in re.findall(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[[^]]*\]\s*)?(\w+)", header)}
    kinds = {"input": "in", "output": "out", "inout": "inout"}
    listed = set()
    tables = list(sections[0].findall(nodes.table))
    if not tables:
        return ["Top-level ports has no table"]
    for row in next(tables[0].findall(nodes.tbody)).findall(nodes.row):
        cells = [entry.astext() for entry in row.findall(nodes.entry)]
        port, direction, balls, banks, standard = cells[0], cells[1], cells[2].split(), cells[3], cells[4]
        match = re.match(r"(\w+)(?:\[(\d+):(\d+)\])?", port)
        name = match.group(1)
        if match.group(2):
            bits = ["%s[%d]" % (name, k) for k in range(int(match.group(3)), int(match.group(2)) + 1)]
        else:
            bits = [name]
        listed.add(name)
        if len(bits) != len(balls):
            problems.append("%s: %d balls listed for %d bits" % (port, len(balls), len(bits)))
            continue
        for bit, ball in zip(bits, balls):
            if located.get(bit) != ball:
                problems.append("%s: table gives %s, constraints give %s" % (bit, ball, located.get(bit)))
            if io_text(buffers.get(bit, "")) != standard:
                problems.append("%s: table gives %s, constraints give %s" % (bit, standard, io_text(buffers.get(bit, ""))))
        found = sorted({sites[(package[b]["row"], package[b]["col"], package[b]["pio"])] for b in balls if b in package})
        if ", ".join(map(str, found)) != banks:
            problems.append("%s: table gives bank %s, package data gives %s" % (port, banks, found))
        if kinds.get(directions.get(name)) != direction:
            problems.append("%s: table gives %s, top module gives %s" % (port, direction, directions.get(name)))
    for bit in located:
        if re.sub(r"\[\d+\]", "", bit) not in listed:
            problems.append("constraint for %s is not in the table" % bit)
    for name in directions:
        if name not in listed:
            problems.append("top-level port %s is not in the table" % name)
    return problems

passed, failed = 0, 0
for source in sources:
    current["dir"] = os.path.dirname(source)
    current["refs"] = set()
    stream = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": stream,
                "input_encoding": "utf-8", "output_encoding": "utf-8"}
    problems = []
    try:
        with open(source, encoding="utf-8") as handle:
            text = handle.read()
        tree = publish_doctree(text, source_path=source, settings_overrides=settings)
        problems = [m.astext().splitlines()[0] for m in tree.findall(nodes.system_message) if m["level"] >= 2]
        problems += check_ports(tree)
        for row in tree.findall(nodes.row):
            cells = [entry.astext().strip() for entry in row.findall(nodes.entry)]
            if len(cells) > 1 and cells[0] and not any(cells[1:]):
                problems.append("table row with text in its first column only, a continuation line read as a new row: " + cells[0])
        html = publish_from_doctree(tree, writer_name="html", settings_overrides=settings)
        name = os.path.splitext(os.path.basename(source))[0]
        with open(os.path.join(output, name + ".html"), "wb") as handle:
            handle.write(html)
    except Exception as error:
        problems.append("cannot render: " + repr(error))
    problems += [line for line in stream.getvalue().splitlines() if line.startswith(source)]
    if os.path.basename(source) == "index.rst":
        listed = current["refs"]
        for other in sources:
            name = os.path.splitext(os.path.basename(other))[0]
            if name != "index" and os.path.dirname(other) == current["dir"] and name not in listed:
                problems.append("index.rst does not list " + other)
    if problems:
        failed += 1
        print("FAIL " + source)
        for line in sorted(set(problems)):
            print("     " + line)
    else:
        passed += 1
        print("ok   " + source)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
endef
export DOC_CHECK_PY
