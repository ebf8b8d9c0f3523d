No change yet for release 2.0. A unified diff of rtl/, model/, tb/, macros/
and design.json from the project root goes below this note; until a file
header appears, the ECO keeps the synthesized netlist of the main sources.
