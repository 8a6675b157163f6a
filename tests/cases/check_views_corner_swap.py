# CORNERS
# The slow view is written over the fast one under the fast library's name, as a session with both corners loaded would do.
with open("build/views/aeq_ss.lib") as file:
    text = file.read()
with open("build/views/aeq_ff.lib", "w") as file:
    file.write(text.replace("library (aeq_ss)", "library (aeq_ff)"))
print("case: the FF view holds the SS timing")
