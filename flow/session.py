import os

from openroad import Design, Tech

# an error inside evalTclString ends the process without a message, so every command is caught in Tcl
CATCH = "proc flow_eval {script} { if {[catch {uplevel #0 $script} result]} { return \"FLOW_ERROR $result\" }; return $result }"


class Session:
    def __init__(self):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.evalTclString(CATCH)
        self.tcl("source flow/platform.tcl")
        self.tcl(f"source {os.environ['LEVEL_CONFIG']}")
        self.tcl("read_libraries SS")

    def read_netlist(self, netlist):
        self.tcl("read_lefs")
        self.tcl(f"read_verilog {netlist}")
        self.tcl(f"link_design {self.setting('top')}")

    def read_database(self, database):
        self.tcl(f"read_db {database}")

    def tcl(self, command):
        result = self.design.evalTclString(f"flow_eval {{{command}}}")
        if result.startswith("FLOW_ERROR"):
            raise RuntimeError(f"{command}: {result[11:]}")
        return result

    def setting(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.setting(name))
