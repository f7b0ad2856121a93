# Stray marker case

import sys
import xml.etree.ElementTree as ElementTree

source, target = sys.argv[1:3]

# Move the first marker into the core, away from every macro
tree = ElementTree.parse(source)
root = tree.getroot()
item = root.find("items").find("item")
if item is None:
    sys.exit("stray marker: the report holds no marker to move")
item.find("cell").text = root.findtext("top-cell")
value = item.find("values").find("value")
value.text = "edge-pair: (900.001,600.0;900.001,600.0)/(900.001,600.0;900.001,600.0)"
print(f"moved one {item.findtext('category')} marker to (900.001 600.0)")
tree.write(target, encoding="utf-8", xml_declaration=True)
