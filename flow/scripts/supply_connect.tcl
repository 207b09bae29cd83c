# Supply connection of new cells

# Placement and repair add buffers without supply connections, so join them to
# the grid with the rules that the power grid step stored in the database.
global_connect
