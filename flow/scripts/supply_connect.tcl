# Cells that repair adds or resizes after the power grid come without supply connections.
global_connect
