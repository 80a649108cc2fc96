# hand-off views of the closed and the ECO database
