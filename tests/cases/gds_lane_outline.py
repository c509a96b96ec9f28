# LANE AS AN OUTLINE
# Applied in memory after the top's stream is read. The lane cell keeps only its die outline and one M7 wire, as if
# the stream had taken the lane from its LEF, and one memory cell gets a shape on M4.
lane = layout.cell("lane")
lane.clear()
lane.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 161.244, 193.32))
lane.shapes(layout.layer(70, 0)).insert(db.DBox(10.0, 10.0, 150.0, 10.4))

memory = layout.cell("fakeram7_256x32")
memory.shapes(layout.layer(40, 0)).insert(db.DBox(0, 0, 1.0, 1.0))
